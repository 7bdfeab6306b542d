# Top GDS

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", action="append", default=[], help="a cell name pattern that may stay an abstract")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the DEF with the platform's layer map and LEFs by absolute path, since the technology's own paths count from the DEF's folder
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"stream: no cell {arguments.top} in {arguments.def_file}")
    vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
    print(f"stream: read {arguments.def_file}, {layout.cells()} cells, {vias} via cells")
    if vias == 0:
        sys.exit("stream: no via cells, so the LEFs were not found")

    # Empty the abstracts, then read the layouts of the cells
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)
        print(f"stream: merged {path}")

    # Keep the top and what it uses
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(arguments.top).copy_tree(top)

    # Fail on a cell without layout, unless it may stay empty
    allowed = [re.compile(pattern) for pattern in arguments.allow_empty]
    empty = []
    allowed_empty = []
    for cell in result.each_cell():
        if cell.name != arguments.top and cell.is_empty():
            if any(pattern.fullmatch(cell.name) for pattern in allowed):
                allowed_empty.append(cell.name)
            else:
                empty.append(cell.name)
    orphans = [cell.name for cell in result.each_cell() if cell.name != arguments.top and cell.parent_cells() == 0]
    for name in allowed_empty:
        print(f"stream: WARNING {name} has no layout and stays empty")
    if empty or orphans:
        sys.exit(f"stream: cells without layout {empty[:10]}, orphan cells {orphans[:10]}")

    # Write without timestamps, so that the same layout gives the same file and the stages that read it keep their stamps
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(arguments.out, options)
    print(f"stream: wrote {arguments.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
