import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# the cells stay instances of the kit's layouts, and the SRAMs, which have none, stay empty
options.lefdef_config.macro_layout_files = cells.split()

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.parent_cells() > 0)
upper = sorted(str(info) for index, info in zip(layout.layer_indexes(), layout.layer_infos())
               if info.layer in (75, 80, 85, 90, 95) and not layout.top_cell().bbox_per_layer(index).empty())
layout.write(out)

print(f"{out}: top {top.name}, {top.child_instances()} instances of {layout.cells() - 1} cells, "
      f"empty {' '.join(empty) or 'none'}")
if upper:
    print(f"error: shapes above M7 on {' '.join(upper)}")
    sys.exit(1)
