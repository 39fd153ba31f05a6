"""Collate the flat timing sessions against the sessions on the tile's views.

Exit 0 only if every session wrote every figure, every switching net has
parasitics, and flat timing meets setup and hold in every corner and mode."""

import sys
from pathlib import Path

FIGURES = ("setup_wns_ps", "setup_tns_ps", "setup_worst_slack_ps", "setup_failing_endpoints",
           "hold_wns_ps", "hold_tns_ps", "hold_worst_slack_ps", "hold_failing_endpoints")


EDGES = ("setup_into_tiles_ps", "setup_inside_tiles_ps", "setup_out_of_tiles_ps",
         "hold_into_tiles_ps", "hold_inside_tiles_ps", "hold_out_of_tiles_ps")


class Failure(Exception):
    pass


def read_report(path):
    if not path.exists():
        raise Failure(f"{path} was not written")
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "view":
            figures["header"] = line
        elif words[0] == "unannotated":
            figures["unannotated"] = int(words[1])
            figures["unannotated_names"] = " ".join(words[2:])
        elif words[0] in FIGURES or words[0] == "tile_insertion_ps":
            figures[words[0]] = float(words[1])
        elif words[0] in EDGES:
            figures[words[0]] = None if words[1] == "none" else float(words[1])
        elif words[0] in ("setup_worst", "hold_worst"):
            figures[words[0]] = " ".join(words[2:])
        elif words[0] == "tile_scan" and len(words) == 10:
            figures.setdefault("tile_scan", {})[words[1]] = {
                words[i]: None if words[i + 1] == "none" else float(words[i + 1]) for i in range(2, 10, 2)}
        else:
            raise Failure(f"{path}: unparsed line: {line}")
    lacking = [name for name in FIGURES + ("unannotated", "header") if name not in figures]
    if lacking:
        raise Failure(f"{path} lacks {', '.join(lacking)}")
    return figures


def raise_missing(problems, session, name):
    problems.append(f"{session}: no figure {name}")


def main():
    folder = Path(sys.argv[1])
    split = sys.argv.index("--")
    corners, modes = sys.argv[2:split], sys.argv[split + 1:]
    problems = []
    rows = []
    try:
        for corner in corners:
            for mode in modes:
                flat = read_report(folder / f"flat_{corner}_{mode}.rpt")
                abstract = read_report(folder / f"abstract_{corner}_{mode}.rpt")
                rows.append((corner, mode, flat, abstract))
    except (Failure, ValueError) as error:
        sys.exit(f"FAIL flat timing: {error}")

    lines = ["top parasitics " + rows[0][2]["header"].split(" top parasitics ", 1)[-1],
             f"{'corner':6} {'mode':5} {'view':8} {'setup WNS':>10} {'TNS':>10} {'worst':>8} {'fail':>6}"
             f" {'hold WNS':>10} {'TNS':>10} {'worst':>8} {'fail':>6}"]
    for corner, mode, flat, abstract in rows:
        for view, figures in (("flat", flat), ("abstract", abstract)):
            lines.append(f"{corner:6} {mode:5} {view:8} {figures['setup_wns_ps']:10.1f} {figures['setup_tns_ps']:10.1f}"
                         f" {figures['setup_worst_slack_ps']:8.1f} {int(figures['setup_failing_endpoints']):6d}"
                         f" {figures['hold_wns_ps']:10.1f} {figures['hold_tns_ps']:10.1f}"
                         f" {figures['hold_worst_slack_ps']:8.1f} {int(figures['hold_failing_endpoints']):6d}")
            if figures["unannotated"]:
                problems.append(f"{view} {corner} {mode}: {figures['unannotated']} switching nets without "
                                f"parasitics, such as {figures['unannotated_names']}")
        lines.append(f"{'':12} flat - abstract: setup {flat['setup_worst_slack_ps'] - abstract['setup_worst_slack_ps']:+.1f} ps,"
                     f" hold {flat['hold_worst_slack_ps'] - abstract['hold_worst_slack_ps']:+.1f} ps")
        edges = []
        for side in ("setup", "hold"):
            for where in ("into", "out_of", "inside"):
                name = f"{side}_{where}_tiles_ps"
                if name not in flat:
                    raise_missing(problems, f"flat {corner} {mode}", name)
                    continue
                abstract_value = abstract.get(name)
                shown = f"{flat[name]:.1f}" if flat[name] is not None else "none"
                if abstract_value is not None:
                    shown += f" against {abstract_value:.1f}"
                edges.append(f"{side} {where.replace('_', ' ')} {shown}")
        lines.append(f"{'':12} worst slack, flat against abstract: " + "; ".join(edges))
        scan = []
        for side in ("setup", "hold"):
            for port in ("in", "out"):
                name = f"{side}_{port}"
                pairs = [(tile, flat.get("tile_scan", {}).get(tile, {}).get(name), values.get(name))
                         for tile, values in abstract.get("tile_scan", {}).items()]
                known = [pair for pair in pairs if None not in pair[1:]]
                if not pairs or len(known) < len(pairs):
                    problems.append(f"{corner} {mode}: a tile's scan_{port} has no {side} path in one of the views")
                    continue
                tile, flat_value, abstract_value = min(known, key=lambda pair: pair[1])
                difference = max(abs(pair[1] - pair[2]) for pair in known)
                scan.append(f"{side} scan_{port} {flat_value:.1f} against {abstract_value:.1f} at {tile}, "
                            f"differing by up to {difference:.1f}")
        if scan:
            lines.append(f"{'':12} worst chain segment across a tile's edge, flat against abstract: " + "; ".join(scan))
        if "tile_insertion_ps" in flat:
            lines.append(f"{'':12} tile clocks start {flat['tile_insertion_ps']:.1f} ps early, the tiles' mean insertion")
        lines.append(f"{'':12} flat worst setup {flat['setup_worst']}")
        lines.append(f"{'':12} flat worst hold {flat['hold_worst']}")
        for side in ("setup", "hold"):
            if flat[f"{side}_worst_slack_ps"] < 0:
                problems.append(f"flat {corner} {mode}: {side} misses by {-flat[f'{side}_worst_slack_ps']:.1f} ps at "
                                f"{int(flat[f'{side}_failing_endpoints'])} endpoints")
    (folder / "summary.txt").write_text("\n".join(lines + problems) + "\n")
    print("\n".join(lines))
    if problems:
        print("\n".join(problems))
        sys.exit(f"FAIL flat timing: {len(problems)} findings")
    print("PASS flat timing: setup and hold met flat at every corner and mode")


if __name__ == "__main__":
    main()
