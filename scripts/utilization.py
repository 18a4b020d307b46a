import os
import sys

import odb

# Taps, end caps, fill and decap are physical only and do not count.
physical_types = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "CORE_ANTENNACELL")


def polygon_area(points):
    area = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def measure(block):
    dbu = block.getDbUnitsPerMicron()
    points = [(p.getX() / dbu, p.getY() / dbu) for p in block.getDieAreaPolygon().getPoints()]
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif master.getType() not in physical_types and not master.getName().startswith(("FILLER", "DECAP")):
            cells += area
    outline = polygon_area(points)
    return {"cells": cells, "macros": macros, "outline": outline,
            "utilization": 100.0 * (cells + macros) / outline}


def outline_for(figures, target, arm):
    """Square bounding box whose L meets the target with both arms kept at their width."""
    area = (figures["cells"] + figures["macros"]) / (target / 100.0)
    side = (area + arm * arm) / (2 * arm)
    return side, side - arm


def main():
    from openroad import Design, Tech

    arguments = sys.argv[1:]
    report_only = arguments[:1] == ["--report"]
    if report_only:
        arguments = arguments[1:]
    if len(arguments) != 1:
        sys.exit("usage: openroad -python utilization.py [--report] DATABASE.odb")
    tech = Tech()
    design = Design(tech)
    flow = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
    design.evalTclString(f"source {flow}/settings.tcl")
    design.readDb(arguments[0])
    figures = measure(design.getBlock())

    target = float(design.evalTclString("set ::utilization_target"))
    tolerance = float(design.evalTclString("set ::utilization_tolerance"))
    die_width = float(design.evalTclString("set ::die_width"))
    notch_width = float(design.evalTclString("set ::notch_width"))
    side, notch = outline_for(figures, target, die_width - notch_width)
    print(f"standard cells   {figures['cells']:10.1f} um2")
    print(f"macros           {figures['macros']:10.1f} um2")
    print(f"L outline        {figures['outline']:10.1f} um2")
    print(f"utilization      {figures['utilization']:10.1f} %")
    print(f"outline at {target:.0f}%   {side:.1f} x {side:.1f} um with a {notch:.1f} x {notch:.1f} um notch")
    if report_only:
        return
    if abs(figures["utilization"] - target) > tolerance:
        sys.exit(f"FAIL: utilization {figures['utilization']:.1f}% is not within {tolerance:g} of {target:g}%")
    print("PASS")


if __name__ == "__main__":
    main()
