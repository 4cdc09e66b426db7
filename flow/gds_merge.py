import re

import pya


def cell_names(path):
    library = pya.Layout()
    library.read(path)
    return {cell.name for cell in library.each_cell()}


def merge(def_path, out_path, tech_path, lef_paths, gds_paths, allow_empty):
    # The technology's LEF paths count from the DEF's folder, so the full
    # paths are given here, or the signal vias would be lost.
    technology = pya.Technology()
    technology.load(tech_path)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_paths
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = pya.Layout()
    layout.read(def_path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"gds merge: {def_path} gives {len(tops)} top cells")
    top_name = tops[0].name

    # CELL LAYOUTS
    # The DEF reader makes every cell from its LEF abstract. These are cleared
    # and filled from the cell GDS, and only the vias keep the DEF's shapes.
    drawn = set()
    for path in gds_paths:
        drawn |= cell_names(path)
    used = {layout.cell(index).name for index in tops[0].called_cells()}
    empty_allowed = re.compile(allow_empty)
    for name in used:
        if name in drawn or empty_allowed.fullmatch(name):
            layout.cell(name).clear()
    for path in gds_paths:
        layout.read(path)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))

    # CHECKS
    missing = sorted(
        cell.name
        for cell in merged.each_cell()
        if cell.is_empty() and not empty_allowed.fullmatch(cell.name) and cell.name != top_name
    )
    if missing:
        raise RuntimeError(f"gds merge: no layout for {', '.join(missing)}")
    vias = [name for name in used if name not in drawn and not empty_allowed.fullmatch(name)]
    if not vias:
        raise RuntimeError("gds merge: the routed DEF gave no via cells")
    empty = sorted(name for name in used if empty_allowed.fullmatch(name))

    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    merged.write(out_path, save)
    print(f"gds merge: {top_name} with {len(used) - len(vias) - len(empty)} cell layouts, "
          f"{len(vias)} vias and {len(empty)} empty macros ({', '.join(empty)}) to {out_path}")


# Inputs come from KLayout's -rd options.
merge(def_path=routed, out_path=out, tech_path=tech, lef_paths=lefs.split(),
      gds_paths=cells.split(), allow_empty=allow_empty)
