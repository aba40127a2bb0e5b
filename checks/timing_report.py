#!/usr/bin/env python3
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")


def main(paths):
    runs = {}
    scan_enables = {}
    for path in paths:
        with open(path) as table:
            for line in table:
                side, mode, corner, *figures = line.rstrip("\n").split("\t")
                (setup, setup_total, setup_end, hold, hold_total, hold_end,
                 boundary_setup, boundary_setup_end, boundary_hold, boundary_hold_end) = figures[:10]
                runs[side, mode, corner] = (float(setup), float(setup_total), setup_end,
                                            float(hold), float(hold_total), hold_end,
                                            float(boundary_setup), boundary_setup_end,
                                            float(boundary_hold), boundary_hold_end)
                if mode == "capture":
                    if len(figures) != 18:
                        sys.exit(f"FAIL flat_timing: {path} has no scan enable figures for capture mode")
                    values = figures[10:]
                    scan_enables[side, corner] = [(float(values[i]), values[i + 1]) for i in range(0, 8, 2)]
    ok = True
    for mode in MODES:
        for corner in CORNERS:
            flat = runs.get(("flat", mode, corner))
            views = runs.get(("views", mode, corner))
            if flat is None or views is None:
                print(f"FAIL flat_timing {mode} {corner}: no "
                      f"{'flat run' if flat is None else 'run on the views'}")
                ok = False
                continue
            good = flat[0] >= 0 and flat[3] >= 0
            ok &= good
            print(f"{'PASS' if good else 'FAIL'} flat_timing {mode} {corner}: "
                  f"setup WNS {flat[0]:.3f} ns, TNS {flat[1]:.3f} ns ({flat[2]}), "
                  f"hold WNS {flat[3]:.3f} ns, TNS {flat[4]:.3f} ns ({flat[5]}); "
                  f"on the views setup WNS {views[0]:.3f} ns, TNS {views[1]:.3f} ns, "
                  f"hold WNS {views[3]:.3f} ns, TNS {views[4]:.3f} ns; "
                  f"through the partition pins flat setup {flat[6]:.3f} ns ({flat[7]}), "
                  f"hold {flat[8]:.3f} ns ({flat[9]}), on the views setup {views[6]:.3f} ns, "
                  f"hold {views[8]:.3f} ns; limit 0 ns")
            if mode != "capture":
                continue

            # the scan enable's worst paths, to the regional gates and to every enable
            regional_setup, regional_hold, every_setup, every_hold = scan_enables["flat", corner]
            figures = [regional_setup, regional_hold, every_setup, every_hold]
            good = all(slack == slack and slack >= 0 for slack, _ in figures)
            ok &= good
            views_setup, views_hold = scan_enables["views", corner][:2]
            print(f"{'PASS' if good else 'FAIL'} flat_timing scan_en {corner}: "
                  f"at the regional gates' test enables setup {regional_setup[0]:.3f} ns ({regional_setup[1]}), "
                  f"hold {regional_hold[0]:.3f} ns ({regional_hold[1]}); "
                  f"at every scan and test enable setup {every_setup[0]:.3f} ns ({every_setup[1]}), "
                  f"hold {every_hold[0]:.3f} ns ({every_hold[1]}); "
                  f"on the views at the regional gates setup {views_setup[0]:.3f} ns, hold {views_hold[0]:.3f} ns; "
                  f"limit 0 ns, and no figure may be missing")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
