#!/usr/bin/env python3
"""Compares two GDS files layer by layer and cell by cell, without flattening."""
# Runs in a Python with the klayout module, or in klayout -zz -r with -rd a=, b=, base= and held=.
import argparse
import collections
import fnmatch
import sys

try:
    import pya
except ImportError:
    import klayout.db as pya


def parse_layers(specs):
    """'19' stands for every datatype of layer 19, '19/251' for one."""
    result = []
    for spec in specs:
        layer, _, datatype = spec.partition("/")
        result.append((int(layer), int(datatype) if datatype else None))
    return result


def is_base(info, base):
    return any(info.layer == layer and datatype in (None, info.datatype) for layer, datatype in base)


class Differences(pya.LayoutDiff):
    """Shapes and instances found in one layout only, by cell and layer."""

    def __init__(self):
        super().__init__()
        self.shapes = collections.Counter()  # (layer, datatype, cell, side)
        self.instances = collections.Counter()  # (parent, child, side)
        self.cells_only = []
        self.layers_only = []
        self.cell = None
        self.layer = None
        self.other = []
        self.on_begin_cell = self.begin_cell
        self.on_begin_layer = self.begin_layer
        for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
            setattr(self, f"on_{kind}_in_a_only", self.shape_counter("a"))
            setattr(self, f"on_{kind}_in_b_only", self.shape_counter("b"))
        self.on_instance_in_a_only = self.instance_counter("a")
        self.on_instance_in_b_only = self.instance_counter("b")
        self.on_cell_in_a_only = lambda cell: self.cells_only.append(("a", cell.name))
        self.on_cell_in_b_only = lambda cell: self.cells_only.append(("b", cell.name))
        self.on_layer_in_a_only = lambda info: self.layers_only.append(("a", info.layer, info.datatype))
        self.on_layer_in_b_only = lambda info: self.layers_only.append(("b", info.layer, info.datatype))
        self.on_dbu_differs = lambda a, b: self.other.append(f"database units {a} and {b}")
        self.on_cell_name_differs = lambda a, b: self.other.append(f"cell {a.name} against {b.name}")

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape_counter(self, side):
        def count(shape, properties):
            self.shapes[(*self.layer, self.cell, side)] += 1
        return count

    def instance_counter(self, side):
        def count(instance, properties):
            child = (self.layout_a() if side == "a" else self.layout_b()).cell(instance.cell_index).name
            self.instances[(self.cell, child, side)] += instance.size()
        return count


def subtree_shapes(layout, cell_name, cache):
    """Shapes of a cell and all below it, by (layer, datatype), counting every placement."""
    if cell_name in cache:
        return cache[cell_name]
    cell = layout.cell(cell_name)
    counts = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        own = cell.shapes(index).size()
        if own:
            counts[(info.layer, info.datatype)] += own
    for instance in cell.each_inst():
        child = subtree_shapes(layout, layout.cell(instance.cell_index).name, cache)
        for key, value in child.items():
            counts[key] += value * instance.size()
    cache[cell_name] = counts
    return counts


def compare(path_a, path_b, base, wiring_cells, held):
    layout_a, layout_b = pya.Layout(), pya.Layout()
    layout_a.read(path_a)
    layout_b.read(path_b)
    tops = ([cell.name for cell in layout_a.top_cells()], [cell.name for cell in layout_b.top_cells()])
    print(f"A {path_a}: {layout_a.cells()} cells, top {', '.join(tops[0])}")
    print(f"B {path_b}: {layout_b.cells()} cells, top {', '.join(tops[1])}")
    if len(tops[0]) != 1 or tops[0] != tops[1]:
        print("GDS LAYERS FAIL the top cells differ")
        return 1

    differences = Differences()
    # Details of each difference come only in verbose mode, which prints nothing itself.
    flags = pya.LayoutDiff.Verbose | pya.LayoutDiff.NoLayerNames | pya.LayoutDiff.NoProperties
    same = differences.compare(layout_a, layout_b, flags)

    # Each instance in one layout only counts every shape below it on its layers.
    # Vias from the DEF are cells of their own, whose M1 pads are wiring and no
    # part of the standard cells, so they are counted apart.
    by_layer = collections.Counter()
    in_wiring = collections.Counter()
    for (layer, datatype, cell, side), count in differences.shapes.items():
        by_layer[(layer, datatype, side)] += count
    caches = {"a": {}, "b": {}}
    instance_lists = collections.Counter()
    for (parent, child, side), count in differences.instances.items():
        instance_lists[(parent, side)] += count
        layout = layout_a if side == "a" else layout_b
        wiring = any(fnmatch.fnmatchcase(child, pattern) for pattern in wiring_cells)
        for (layer, datatype), shapes in subtree_shapes(layout, child, caches[side]).items():
            by_layer[(layer, datatype, side)] += shapes * count
            if wiring:
                in_wiring[(layer, datatype, side)] += shapes * count

    failures = list(differences.other)
    if differences.cells_only:
        print(f"cells in one layout only: {len(differences.cells_only)}")
        for side, name in differences.cells_only[:20]:
            print(f"  {side.upper()} only: {name}")
        failures.append("the cell lists differ")
    for side, layer, datatype in differences.layers_only:
        print(f"layer {layer}/{datatype} in {side.upper()} only")
    if instance_lists:
        others = sum(count for (parent, child, side), count in differences.instances.items()
                     if not any(fnmatch.fnmatchcase(child, pattern) for pattern in wiring_cells))
        print("cell instance lists: differ" + (f", {others} instances of other cells than wiring" if others
                                               else ", in wiring cells only"))
        for (parent, side), count in sorted(instance_lists.items()):
            print(f"  {parent}: {count} instances in {side.upper()} only")
        moved = collections.Counter()
        for (parent, child, side), count in differences.instances.items():
            moved[child] += count
        print("  cells placed differently: " + ", ".join(f"{child} {count}" for child, count in moved.most_common(10)))
    else:
        print("cell instance lists: identical")

    layers = sorted({(layer, datatype) for layer, datatype, side in by_layer})
    print(f"layers that differ: {len(layers)}")
    for layer, datatype in layers:
        base_mark = " base" if is_base(pya.LayerInfo(layer, datatype), base) else ""
        only_a, only_b = by_layer[(layer, datatype, "a")], by_layer[(layer, datatype, "b")]
        wiring_a, wiring_b = in_wiring[(layer, datatype, "a")], in_wiring[(layer, datatype, "b")]
        print(f"  {layer}/{datatype}{base_mark}: {only_a} shapes in A only, {only_b} in B only"
              + (f", of which {wiring_a} and {wiring_b} in wiring cells" if wiring_a or wiring_b else ""))
        if base_mark and (only_a > wiring_a or only_b > wiring_b):
            failures.append(f"base layer {layer}/{datatype} differs outside the wiring cells")
        if is_base(pya.LayerInfo(layer, datatype), held):
            failures.append(f"held layer {layer}/{datatype} differs")
    for side, layer, datatype in differences.layers_only:
        if is_base(pya.LayerInfo(layer, datatype), base):
            failures.append(f"base layer {layer}/{datatype} is in {side.upper()} only")
    if not same and not (layers or instance_lists or differences.cells_only or failures):
        failures.append("the layouts differ in a way that this script does not count")

    for failure in failures:
        print(f"GDS LAYERS FAIL {failure}")
    if failures:
        return 1
    print("GDS LAYERS PASS" + (" (identical)" if same else ", base layers identical outside the wiring cells"))
    return 0


def main():
    if "a" in globals() and "b" in globals():
        return compare(globals()["a"], globals()["b"], parse_layers(globals().get("base", "").split()),
                       globals().get("wiring_cells", "VIA_*").split(), parse_layers(globals().get("held", "").split()))
    parser = argparse.ArgumentParser()
    parser.add_argument("a", help="GDS before")
    parser.add_argument("b", help="GDS after")
    parser.add_argument("--base", nargs="+", required=True,
                        help="layers that must not differ, as LAYER or LAYER/DATATYPE")
    parser.add_argument("--wiring-cells", nargs="+", default=["VIA_*"],
                        help="cells that hold wiring, such as the DEF's vias, by name pattern")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not differ even in wiring cells")
    args = parser.parse_args()
    return compare(args.a, args.b, parse_layers(args.base), args.wiring_cells, parse_layers(args.held))


if __name__ == "__main__" or "a" in globals():
    try:
        status = main()
    except Exception as error:
        print(f"GDS LAYERS ERROR {error}")
        status = 2
    sys.exit(status)
