# drill, no change of function: a spare buffer drives the three east loads of _030924_,
# 31 um from its driver, which has 280 ps of setup slack at 900 MHz
gate drill_buffer buf A=_030924_ Y=drill_east
move remap11016/B drill_east
move remap11716/B drill_east
move remap11729/A drill_east
