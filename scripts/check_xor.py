"""Geometric XOR of two GDS files on every layer through V0."""

import argparse
import sys
import time

import klayout.db as db

# Layers above V0 (M1 to M9, V1 to V9 and the pad layer), any datatype. Every
# other layer in either file is compared, so a layer that is not known here
# is compared too.
BACK_END = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95, 96}


def shape_count(layout, top, index):
    if index is None:
        return 0
    placements = {top.cell_index(): 1}
    total = 0
    for cell_index in layout.each_cell_top_down():
        count = placements.get(cell_index, 0)
        if not count:
            continue
        cell = layout.cell(cell_index)
        total += count * cell.shapes(index).size()
        for instance in cell.each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            placements[instance.cell_index] = placements.get(instance.cell_index, 0) + count * size
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("other")
    parser.add_argument("--top", default="rathlin_pdec")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=40.0)
    args = parser.parse_args()

    layouts = []
    for path in (args.base, args.other):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            print(f"check-xor: {path} has no cell {args.top}")
            print("check-xor: FAIL")
            return 1
        layouts.append(layout)
    base, other = layouts
    if abs(base.dbu - other.dbu) > 1e-12:
        print(f"check-xor: database units differ ({base.dbu} and {other.dbu})")
        print("check-xor: FAIL")
        return 1

    # LAYERS
    infos = {}
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = info
    front_end = sorted(key for key in infos if key[0] not in BACK_END)
    if not front_end:
        print("check-xor: no layer through V0 in either file")
        print("check-xor: FAIL")
        return 1

    # XOR BY TILES
    failures = 0
    compared = 0
    start = time.time()
    for key in front_end:
        info = db.LayerInfo(*key)
        base_index = base.find_layer(info)
        other_index = other.find_layer(info)
        base_top = base.cell(args.top)
        other_top = other.cell(args.top)
        processor = db.TilingProcessor()
        processor.dbu = base.dbu
        processor.threads = args.threads
        processor.tile_size(args.tile_um, args.tile_um)
        difference = db.Region()
        if base_index is not None:
            processor.input("a", base_top.begin_shapes_rec(base_index))
        else:
            processor.input("a", db.Region())
        if other_index is not None:
            processor.input("b", other_top.begin_shapes_rec(other_index))
        else:
            processor.input("b", db.Region())
        processor.output("o", difference)
        processor.queue("_output(o, (a ^ b) & _tile)")
        processor.execute(f"xor {key[0]}/{key[1]}")
        difference.merge()
        count = difference.count()
        area = difference.area() * base.dbu * base.dbu
        shapes = (shape_count(base, base_top, base_index), shape_count(other, other_top, other_index))
        compared += 1
        status = "clean" if count == 0 else "DIFFERS"
        print(f"check-xor: layer {key[0]}/{key[1]}: {shapes[0]} and {shapes[1]} shapes, "
              f"{count} differences ({area:.6f} um2), {status}")
        if count:
            failures += 1
            for polygon in list(difference.each())[:5]:
                box = polygon.bbox()
                print(f"check-xor:   at ({box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f}) "
                      f"to ({box.right * base.dbu:.3f}, {box.top * base.dbu:.3f})")

    print(f"check-xor: {compared} layers through V0 compared in {time.time() - start:.0f} s, "
          f"{failures} differ")
    print("check-xor: PASS" if failures == 0 else "check-xor: FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
