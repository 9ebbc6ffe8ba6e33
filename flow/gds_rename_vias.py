# =============================================================================
# gds_rename_vias.py
# Copy of a block's GDS with its via cells renamed for the merge at the top
# =============================================================================
# Run in KLayout's batch mode:
#   klayout -b -r flow/gds_rename_vias.py -rd in_gds=IN -rd out_gds=OUT -rd prefix=P
#
# The GDS merge reads the block's GDS into the layout of the top's DEF, and
# cells of one name are merged there. Both levels' DEFs generate via cells
# named after their rule and enclosure (VIA_VIA45_1_2_58_58), but with other
# enclosures: the partition's VIA45 has a 148 x 96 nm M4 pad where the top's
# has 104 x 24 nm. Merged by name, every top via of that name got the
# partition's pads as well, and the top's LVS found M4 signal wires touching
# them (a VDD-VSS short in the first whole top run). This script prefixes
# each via and DEF fill cell of the block, so that the merge keeps the
# block's cells apart from the top's. The geometry is unchanged.

import sys

import pya

RENAMED_PREFIXES = ("VIA_",)
RENAMED_SUFFIXES = ("_DEF_FILL",)


def main():
    layout = pya.Layout()
    layout.read(in_gds)  # noqa: F821 - set by klayout -rd
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds_rename_vias: {in_gds} has {len(tops)} top cells, want 1")  # noqa: F821
        return 1
    top_index = tops[0].cell_index()
    names = {cell.name for cell in layout.each_cell()}
    renamed = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top_index:
            continue
        if cell.name.startswith(RENAMED_PREFIXES) or cell.name.endswith(RENAMED_SUFFIXES):
            new_name = prefix + cell.name  # noqa: F821 - set by klayout -rd
            if new_name in names:
                print(f"gds_rename_vias: {new_name} already exists in {in_gds}")  # noqa: F821
                return 1
            cell.name = new_name
            renamed += 1
    if renamed == 0:
        print(f"gds_rename_vias: no via cell found in {in_gds}")  # noqa: F821
        return 1
    layout.write(out_gds)  # noqa: F821
    print(f"gds_rename_vias: {renamed} cells of {tops[0].name} renamed with prefix {prefix}")  # noqa: F821
    return 0


sys.exit(main())
