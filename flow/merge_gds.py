import os
import sys

import pya

# metal layers whose port shapes the DRC deck reads as drawn metal
PIN_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWN_DATATYPE = 20


def main():
    def_path = os.path.abspath(design)
    lef_paths = [os.path.abspath(path) for path in lefs.split()]
    sources = [os.path.abspath(path) for path in gds.split()]

    # The layer map of the kit's technology, with the LEF files named by
    # absolute path, since its own paths count from the DEF's folder and a
    # DEF read from elsewhere would lose its vias.
    technology = pya.Technology()
    technology.load(os.path.abspath(tech))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_paths
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # each master drawn from LEF is emptied and filled from its GDS
    masters = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA_"):
            masters[cell.name] = cell
            cell.clear_shapes()
            cell.clear_insts()
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
    for source in sources:
        layout.read(source, merge)

    missing = [name for name, cell in masters.items() if cell.is_empty()]
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} masters, such as {missing[:5]}")

    # cells that the GDS files brought but the design does not use
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # port shapes of the top cell are copied to the drawn datatype
    copied = 0
    for name, number in PIN_LAYERS.items():
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawn = layout.layer(number, DRAWN_DATATYPE)
        for shape in top.shapes(pin).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape)
                copied += 1

    layout.write(os.path.abspath(out))
    print(f"merge_gds: {len(masters)} masters from {len(sources)} GDS files, "
          f"{copied} port shapes copied to datatype {DRAWN_DATATYPE}, wrote {out}")


main()
