import glob
import os
import re
import sys

import klayout.db as db

VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


def window_corner(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.Box()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in VIA_LAYERS:
            for shape in top.shapes(index).each():
                box += shape.bbox()
    if box.empty():
        return None
    box = box.to_dtype(layout.dbu)
    return round(box.left), round(box.bottom)


def main(folders):
    if not folders:
        sys.exit("FAIL no DRC folder named")
    seen = set()
    for folder in folders:
        paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        if not paths:
            sys.exit(f"FAIL {folder}: no window of a DRC run")
        corners = []
        for path in sorted(paths, key=lambda p: int(re.search(r"window(\d+)\.gds", p).group(1))):
            corner = window_corner(path)
            if corner is None:
                sys.exit(f"FAIL {path}: no via shape to name the window by")
            corners.append(corner)
        seen.update(corners)
        print(f"{folder}: {len(corners)} windows")
        print("  " + " ".join(f"({x},{y})" for x, y in sorted(set(corners))))
    print(f"distinct windows over all draws: {len(seen)}")


if __name__ == "__main__":
    main(sys.argv[1:])
