# Layout picture of a placed or routed level

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 4:
        print("usage: layout_picture.py DEF PNG LEF...", file=sys.stderr)
        return 2
    def_path, png_path = sys.argv[1], sys.argv[2]

    # KLayout reads LEF paths relative to the DEF, so make them absolute
    lefs = [os.path.abspath(path) for path in sys.argv[3:]]
    for path in [def_path] + lefs:
        if not os.path.isfile(path):
            print(f"layout_picture: missing {path}", file=sys.stderr)
            return 1

    # Read the DEF over the technology and cell LEFs
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.macro_resolution_mode = 1
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef
    print(f"layout_picture: reading {def_path} with {len(lefs)} LEF files")

    # Draw every layer, cells as outlines, and save a small picture
    view = lay.LayoutView()
    view.load_layout(def_path, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(png_path, 900, 900)
    print(f"layout_picture: wrote {png_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
