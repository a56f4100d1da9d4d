import sys

import klayout.db as db


# macros without a layout (the register files) stay as empty cells
def main(argv):
    if "--" not in argv or len(argv) < 5:
        print("usage: gds_merge.py DEF OUT.gds TECH.lyt LEF... -- GDS...", file=sys.stderr)
        return 2
    split = argv.index("--")
    def_file, out_file, lyt = argv[1:4]
    lef_files = argv[4:split]
    gds_files = argv[split + 1:]

    tech = db.Technology()
    tech.load(lyt)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    # cells come from their GDS, so the DEF's instances get empty cells by master name
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # the DEF reader draws its vias itself; the cells it leaves empty are the masters
    masters = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()}
    found = set()
    for gds in gds_files:
        library = db.Layout()
        library.read(gds)
        for cell in library.each_cell():
            if cell.name in masters and cell.name not in found:
                target = layout.cell(cell.name)
                target.clear()
                target.copy_tree(cell)
                found.add(cell.name)

    missing = sorted(name for name in masters - found if not name.startswith("fakeregfile_"))
    if missing:
        print("error: no layout for " + ", ".join(missing), file=sys.stderr)
        return 1
    empty = sorted(masters - found)
    print(f"gds: {len(found)} cells from their layouts, {len(empty)} macros without one ({', '.join(empty)})")

    # no dates in the stream, so that a rebuild from the same inputs gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(out_file, options)
    print(f"gds: wrote {out_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
