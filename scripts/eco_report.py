import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import odb

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
MODES = {"func": "constraints/l1d_prefetch_func.sdc", "shift": "constraints/l1d_prefetch_shift.sdc"}
CORNERS = ("ss", "ff")
TIMING_LINE = re.compile(r"^ECO TIMING setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)$", re.M)
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


class ReportError(Exception):
    pass


def read_block(path):
    if not os.path.isfile(path):
        raise ReportError(f"cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise ReportError(f"{path} holds no block")
    return db, db.getChip().getBlock()


# CELLS
def logic_cells(block):
    return {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()
            if inst.getMaster().getType() not in PHYSICAL_TYPES}


def cell_changes(frozen, eco):
    added = sorted(set(eco) - set(frozen))
    removed = sorted(set(frozen) - set(eco))
    resized = sorted(name for name in set(frozen) & set(eco) if frozen[name] != eco[name])
    return added, removed, resized


# SHAPES THAT MUST NOT CHANGE
def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def srams(block):
    return sorted((inst.getName(), inst.getMaster().getName(), *inst.getLocation(), inst.getOrient(),
                   inst.getPlacementStatus()) for inst in block.getInsts() if inst.getMaster().isBlock())


def power_grid(block):
    shapes = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    layer = (box.getTechVia() or box.getBlockVia()).getName()
                else:
                    layer = box.getTechLayer().getName()
                shapes.append((net.getName(), layer, box.getWireShapeType(), *rect(box)))
    return sorted(shapes)


def outline(block):
    die = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    return die, rect(block.getCoreArea())


def pins(block):
    shapes = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                shapes.append((bterm.getName(), bterm.getIoType(), box.getTechLayer().getName(), *rect(box),
                               pin.getPlacementStatus()))
    return sorted(shapes)


# TIMING
def timing(odb_path, spef, mode, corner, log_dir):
    for path in (odb_path, spef):
        if not os.path.isfile(path):
            raise ReportError(f"cannot read {path}")
    environment = dict(os.environ, ODB=os.path.abspath(odb_path), SPEF=os.path.abspath(spef),
                       SDC=os.path.join(ROOT, MODES[mode]), CORNER=corner)
    environment.pop("FLOW_SETTINGS_EXTRA", None)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit",
                             os.path.join(ROOT, "scripts", "eco_timing.tcl")],
                            env=environment, capture_output=True, text=True, timeout=3600)
    log = os.path.join(log_dir, f"{os.path.basename(spef)}.{mode}.{corner}.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    found = TIMING_LINE.findall(result.stdout)
    if result.returncode != 0 or len(found) != 1:
        raise ReportError(f"timing session failed (exit {result.returncode}), see {log}")
    return [float(value) for value in found[0]]


def main():
    parser = argparse.ArgumentParser(description="What the ECO changed, against the frozen database.")
    parser.add_argument("--frozen", required=True, help="frozen routed database")
    parser.add_argument("--frozen-spef", help="its parasitics with the kit's rules, where it has them")
    parser.add_argument("--frozen-update-spef", required=True, help="its parasitics with the update's rules")
    parser.add_argument("--eco", required=True, help="database after the ECO")
    parser.add_argument("--eco-spef", required=True, help="its parasitics with the update's rules")
    parser.add_argument("--dont-use", required=True, help="the update's list of barred masters")
    parser.add_argument("--logs", required=True, help="folder for the timing sessions' logs")
    parser.add_argument("--jobs", type=int, default=3, help="timing sessions at a time")
    parser.add_argument("--start-name", default="frozen", help="what the start database is called in the report")
    parser.add_argument("--changes", help="the ECO's own change report, for the count of nets routed again")
    args = parser.parse_args()

    misses = []
    try:
        if not os.path.isfile(args.dont_use):
            raise ReportError(f"cannot read {args.dont_use}")
        barred = set(open(args.dont_use).read().split())
        if not barred:
            raise ReportError(f"{args.dont_use} is empty")
        os.makedirs(args.logs, exist_ok=True)

        sessions = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            states = {}
            if args.frozen_spef:
                states[f"{args.start_name}, kit RC"] = (args.frozen, args.frozen_spef)
            states[f"{args.start_name}, update RC"] = (args.frozen, args.frozen_update_spef)
            states["ECO, update RC"] = (args.eco, args.eco_spef)
            for state, (path, spef) in states.items():
                for mode in MODES:
                    for corner in CORNERS:
                        sessions[state, mode, corner] = pool.submit(timing, path, spef, mode, corner, args.logs)

            frozen_db, frozen = read_block(args.frozen)
            eco_db, eco = read_block(args.eco)
            frozen_cells, eco_cells = logic_cells(frozen), logic_cells(eco)
            added, removed, resized = cell_changes(frozen_cells, eco_cells)
            barred_before = sorted(name for name, master in frozen_cells.items() if master in barred)
            barred_after = sorted(name for name, master in eco_cells.items() if master in barred)
            barred_masters = sorted({frozen_cells[name] for name in barred_before})

            print("CELLS")
            print(f"  barred cells in the {args.start_name + ' database':<18}{len(barred_before)}"
                  f" ({', '.join(barred_masters) or 'no barred master'})")
            print(f"  barred cells after the ECO            {len(barred_after)} (target 0)")
            print(f"  cells added                           {len(added)}")
            print(f"  cells removed                         {len(removed)}")
            print(f"  cells resized or replaced             {len(resized)}")
            if args.changes:
                if not os.path.isfile(args.changes):
                    raise ReportError(f"cannot read {args.changes}")
                routed = re.search(r"^nets routed again: (\d+)$", open(args.changes).read(), re.M)
                if routed is None:
                    raise ReportError(f"{args.changes} gives no count of nets routed again")
                print(f"  nets routed again                     {routed.group(1)}")
            if barred_after:
                misses.append(f"{len(barred_after)} barred cells after the ECO, first {barred_after[0]}")

            print("UNCHANGED SHAPES")
            for name, measure in (("SRAM places", srams), ("power grid", power_grid), ("outline", outline),
                                  ("pins", pins)):
                before, after = measure(frozen), measure(eco)
                if not before:
                    raise ReportError(f"the {args.start_name} database has no {name}")
                same = before == after
                print(f"  {name:<37} {'unchanged' if same else 'CHANGED'}")
                if not same:
                    misses.append(f"{name} changed")

            print("TIMING (ps)")
            print(f"  {'state':<20} {'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>12} "
                  f"{'hold WNS':>10} {'hold TNS':>10}")
            for (state, mode, corner), future in sessions.items():
                setup_wns, setup_tns, hold_wns, hold_tns = future.result()
                print(f"  {state:<20} {mode:<6} {corner:<6} {setup_wns:>10.1f} {setup_tns:>12.1f} "
                      f"{hold_wns:>10.1f} {hold_tns:>10.1f}")
                if state.startswith("ECO") and setup_wns < 0:
                    misses.append(f"setup WNS {setup_wns:.1f} ps after the ECO, {mode} at {corner}")
                if state.startswith("ECO") and hold_wns < 0:
                    misses.append(f"hold WNS {hold_wns:.1f} ps after the ECO, {mode} at {corner}")
    except (ReportError, OSError, ValueError, subprocess.SubprocessError) as error:
        print(f"ECO REPORT FAIL: {error}")
        return 1

    if misses:
        for miss in misses:
            print(f"missed: {miss}")
        print("ECO REPORT FAIL")
        return 1
    print("ECO REPORT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
