# drill: a spare buffer drives the six far loads of _022120_, about 75 um east of its driver
gate drill_buffer buf A=_022120_ Y=drill_far
move _087328_/B1 drill_far
move _087293_/B2 drill_far
move remap9167/A2 drill_far
move _087322_/B1 drill_far
move _087319_/B1 drill_far
move _087316_/B1 drill_far
