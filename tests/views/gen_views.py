#!/usr/bin/env python3
# ===========================================================================
# gen_views.py: small hand-off views for the view check tests
# ===========================================================================
import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import check_liberty  # noqa: E402
import check_pins  # noqa: E402

DIE = (1200.0, 800.0)
SOUTH_START = 300.23
SOUTH_PITCH = 0.92
SETUP_MARGIN = 0.25
LOADS = (0.001, 0.01, 0.02, 0.1)


def rtl_ports(top):
    ports = []
    pattern = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)\s*,?\s*$")
    for line in open(top):
        match = pattern.match(line)
        if match:
            direction, msb, name = match.groups()
            if msb is None:
                ports.append((name, direction))
            else:
                ports.extend((f"{name}[{bit}]", direction) for bit in range(int(msb) + 1))
    if not ports:
        sys.exit(f"gen_views: no ports in {top}")
    return ports


# ---------------------------------------------------------------------------
# Abstract and database
# ---------------------------------------------------------------------------
def pin_shapes(ports, pin_file):
    names = {name: direction for name, direction in ports}
    west = check_pins.west_side(pin_file)
    shapes = {}
    slot = 0
    for group in check_pins.south_groups(pin_file):
        order, _ = check_pins.expected_order([group], names)
        for name in order:
            x = SOUTH_START + slot * SOUTH_PITCH
            shapes[name] = (west["south_layer"], (round(x - 0.14, 3), 0.0, round(x + 0.14, 3), 1.4))
            slot += 1
        slot += 1
    order, _ = check_pins.expected_order([west["ports"]], names)
    for slot, name in enumerate(order):
        y = west["west_start"] + slot * west["west_pitch"]
        shapes[name] = (west["west_layer"], (0.0, round(y - 0.15, 3), 1.4, round(y + 0.15, 3)))
    return shapes


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def straps(offset):
    return [("met5", (10.12, y, DIE[0] - 10.12, y + 1.6)) for y in (offset + 100.0 * k for k in range(6))]


def write_abstract(path, ports, shapes, supplies, obstruction, size=DIE):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO cfp_top", "  FOREIGN cfp_top 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {size[0]:g} BY {size[1]:g} ;"]
    directions = dict(ports)
    for name in sorted(shapes):
        layer, box = shapes[name]
        lines += [f"  PIN {name}", f"    DIRECTION {directions[name].upper()} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT  " + " ".join(number(v) for v in box) + " ;",
                  "    END", f"  END {name}"]
    for name, use, boxes in supplies:
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for layer, box in boxes:
            lines += [f"      LAYER {layer} ;", "        RECT  " + " ".join(number(v) for v in box) + " ;"]
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for layer, box in obstruction:
        lines += [f"    LAYER {layer} ;", "     RECT  " + " ".join(number(v) for v in box) + " ;"]
    lines += ["  END", "END cfp_top", "END LIBRARY", ""]
    open(path, "w").write("\n".join(lines))


def write_database(path, ports, shapes, supplies):
    lines = ["block cfp_top", f"die 0.000 0.000 {DIE[0]:.3f} {DIE[1]:.3f}"]
    directions = dict(ports)
    for name in sorted(shapes):
        layer, box = shapes[name]
        lines.append(f"port {name} SIGNAL {directions[name].upper()}")
        lines.append(f"shape {name} {layer} " + " ".join(f"{v:.3f}" for v in box))
    for name, use, boxes in supplies:
        lines.append(f"port {name} {use} INOUT")
        lines.extend(f"shape {name} {layer} " + " ".join(f"{v:.3f}" for v in box) for layer, box in boxes)
    open(path, "w").write("\n".join(lines) + "\n")


def abstracts(folder, ports, pin_file):
    shapes = pin_shapes(ports, pin_file)
    supplies = [("VGND", "GROUND", straps(13.6)), ("VPWR", "POWER", straps(17.0))]
    covered = [(layer, (0.0, 0.0) + DIE) for layer in ("li1", "met1", "met2", "met3", "met4", "met5")]
    write_database(os.path.join(folder, "database_pins.txt"), ports, shapes, supplies)
    write_abstract(os.path.join(folder, "cfp_top.lef"), ports, shapes, supplies, covered)

    def variant(name, shapes=shapes, supplies=supplies, obstruction=covered, size=DIE):
        write_abstract(os.path.join(folder, name + ".lef"), ports, shapes, supplies, obstruction, size)

    # South pin moved along the edge, still in order
    layer, box = shapes["s_corr_tdata[10]"]
    variant("pin_moved", shapes={**shapes, "s_corr_tdata[10]": (layer, (box[0] + 0.3, box[1], box[2] + 0.3, box[3]))})

    # West pin on the south edge's layer
    variant("pin_layer", shapes={**shapes, "hrdata[0]": ("met2", shapes["hrdata[0]"][1])})

    # Two west pins swapped
    variant("west_swapped", shapes={**shapes, "haddr[0]": shapes["haddr[1]"], "haddr[1]": shapes["haddr[0]"]})

    # Obstruction sized to the shapes, short of the north and east edges
    short = [(layer, (0.0, 0.0, DIE[0] - 0.065, DIE[1] - 1.71)) for layer, _ in covered]
    variant("obstruction_short", obstruction=short)
    variant("obstruction_met3", obstruction=[entry for entry in covered if entry[0] != "met3"])

    # Supply pins
    variant("supply_met4", supplies=[supplies[0], ("VPWR", "POWER", [("met4", box) for _, box in supplies[1][2]])])
    variant("supply_ground", supplies=supplies[1:])

    # Outline other than the die
    variant("outline", size=(DIE[0], DIE[1] + 2.72))


# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------
def constraint_arc(kind, clock, rise, fall):
    return [f'      timing() {{', f'        related_pin : "{clock}";', f"        timing_type : {kind};",
            f'        rise_constraint(scalar) {{ values("{rise:.4f}"); }}',
            f'        fall_constraint(scalar) {{ values("{fall:.4f}"); }}', "      }"]


def output_arc(clock, value):
    # The value at the SDC's 15 fF lies halfway between the middle points.
    table = [value - 0.1, value - 0.05, value + 0.05, value + 1.0]
    rows = []
    for kind, shift in (("cell_rise", 0.0), ("cell_fall", -0.2)):
        rows += [f"        {kind}(load_template) {{",
                 '          index_1("' + ", ".join(f"{v:g}" for v in LOADS) + '");',
                 '          values("' + ", ".join(f"{v + shift:.4f}" for v in table) + '");', "        }"]
    return ['      timing() {', f'        related_pin : "{clock}";', "        timing_type : rising_edge;",
            *rows, "      }"]


def insertion_arcs(early, late):
    """Clock insertion delay at a clock pin, as write_timing_model gives it"""
    lines = []
    for kind, value in (("min_clock_tree_path", early), ("max_clock_tree_path", late)):
        lines += ["      timing() {", "        timing_sense : positive_unate;", f"        timing_type : {kind};",
                  f'        cell_rise(scalar) {{ values("{value:.4f}"); }}',
                  f'        cell_fall(scalar) {{ values("{value - 0.2:.4f}"); }}', "      }"]
    return lines


def write_liberty(path, corner, ports, arcs):
    temperature, voltage = check_liberty.corner_conditions(corner)
    lines = [f"library (cfp_top_{corner}) {{", "  delay_model : table_lookup;", '  time_unit : "1ns";',
             "  capacitive_load_unit (1,pF);", f"  nom_temperature : {temperature:.1f};",
             f"  nom_voltage : {voltage:.2f};", "  lu_table_template(load_template) {",
             "    variable_1 : total_output_net_capacitance;",
             '    index_1("' + ", ".join(f"{v:g}" for v in LOADS) + '");', "  }",
             '  cell ("cfp_top") {',
             "    area : 1000.0",
             "    is_macro_cell : true;"]
    bus_open = None
    for name, direction in ports:
        bus = name.split("[")[0] if name.startswith("hwdata[") else None
        if bus != bus_open:
            if bus_open:
                lines.append("    }")
            if bus:
                lines += [f'    bus("{bus}") {{', f"      bus_type : {bus};", "      direction : input;"]
            bus_open = bus
        lines += [f'    pin("{name}") {{', f"      direction : {direction};", "      capacitance : 0.0050;"]
        lines += arcs.get(name, [])
        lines.append("    }")
    if bus_open:
        lines.append("    }")
    lines += ["  }", "}", ""]
    open(path, "w").write("\n".join(lines))


def liberties(folder, ports, sdc, untimed):
    pins = {name: {"direction": direction} for name, direction in ports}
    clocks, delays, loads = check_liberty.read_budgets(sdc, "func", pins)
    sources = {name: clock["source"] for name, clock in clocks.items()}

    def arcs_for(over=None, missing=None, insertion=None):
        # With an insertion delay (earliest, latest) at the clk pin, each
        # arc of clk holds it as a real block's arcs do: setup arcs less
        # the latest, clock-to-output arcs plus the earliest.
        arcs = {}
        if insertion:
            arcs["clk"] = insertion_arcs(*insertion)
        for (direction, port), (clock, budget) in delays.items():
            if port in untimed or port == missing:
                continue
            limit = clocks[clock]["period"] - budget - clocks[clock]["setup"]
            value = limit + 0.1 if port == over else limit - SETUP_MARGIN
            if insertion and sources[clock] == "clk":
                value = value - insertion[1] if direction == "input" else value + insertion[0]
            if direction == "input":
                arcs[port] = constraint_arc("hold_rising", sources[clock], -0.2, -0.3) \
                    + constraint_arc("setup_rising", sources[clock], value, value - 0.05)
            else:
                arcs[port] = output_arc(sources[clock], value)
        return arcs

    good = arcs_for()
    write_liberty(os.path.join(folder, "cfp_top_slow.lib"), "ss_100C_1v60", ports, good)
    write_liberty(os.path.join(folder, "cfp_top_fast.lib"), "ff_n40C_1v95", ports, good)
    write_liberty(os.path.join(folder, "setup_over.lib"), "ss_100C_1v60", ports, arcs_for(over="s_corr_tvalid"))
    write_liberty(os.path.join(folder, "output_over.lib"), "ss_100C_1v60", ports, arcs_for(over="hrdata[5]"))
    write_liberty(os.path.join(folder, "arc_missing.lib"), "ss_100C_1v60", ports, arcs_for(missing="hwrite"))
    # Insertion delay of 5.2 to 5.7 ns at clk, as on the routed block
    write_liberty(os.path.join(folder, "insertion.lib"), "ss_100C_1v60", ports,
                  arcs_for(insertion=(5.2, 5.7)))
    write_liberty(os.path.join(folder, "insertion_output_over.lib"), "ss_100C_1v60", ports,
                  arcs_for(over="m_color_tdata[3]", insertion=(5.2, 5.7)))
    write_liberty(os.path.join(folder, "insertion_setup_over.lib"), "ss_100C_1v60", ports,
                  arcs_for(over="s_corr_tvalid", insertion=(5.2, 5.7)))


def main():
    parser = argparse.ArgumentParser(description="Generate small views for the view check tests")
    parser.add_argument("folder")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "cfp_top.sv"))
    parser.add_argument("--pins", default=os.path.join(ROOT, "floorplan", "pins.tcl"))
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "cfp.sdc"))
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "cfp.toml"))
    args = parser.parse_args()

    ports = rtl_ports(args.rtl)
    untimed = set(check_liberty.untimed_ports(args.config)) | {name for name, _ in ports if name.startswith("scan_out")}
    os.makedirs(os.path.join(args.folder, "abstract"), exist_ok=True)
    os.makedirs(os.path.join(args.folder, "liberty"), exist_ok=True)
    abstracts(os.path.join(args.folder, "abstract"), ports, args.pins)
    liberties(os.path.join(args.folder, "liberty"), ports, args.sdc, untimed)
    print(f"gen_views: {len(ports)} ports of {args.rtl} in {args.folder}")


if __name__ == "__main__":
    main()
