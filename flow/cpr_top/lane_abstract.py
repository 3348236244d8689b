#!/usr/bin/env python3
# Scratch lane abstract

import argparse
import re
import sys
from pathlib import Path

# Lane outline, layers and reserved bands
WIDTH = 204.0
HEIGHT = 136.0
M6_PITCH = 0.064
M6_OFFSET = 0.016
M6_WIDTH = 0.032
M5_WIDTH = 0.024
PIN_DEPTH = 0.384
BAND_TRACKS = 177
STRAP_WIDTH = 0.288
STRAP_PITCH = 5.4

# Delay scale, voltage and temperature of each corner
CORNERS = {
    "SS": (1.0, 0.63, 100),
    "TT": (0.62, 0.70, 25),
    "FF": (0.45, 0.77, 0),
}

# Lane budget at the slow corner, in ps
# The lane's constraints leave the top 500 ps of the 709 ps period at each
# port, so an input is due about 200 ps before the edge and an output comes
# about 200 ps after it with the 45 fF of a crossing.
INPUT_SETUP = 200.0
INPUT_HOLD = 10.0
OUTPUT_DELAY = 155.0
OUTPUT_PER_FF = 1.0


def read_ports(rtl):
    """Return (direction, name, width) for each ANSI port of cpr_lane."""
    text = Path(rtl).read_text()
    header = text[text.index("module cpr_lane"):text.index(");")]
    ports = []
    pattern = re.compile(r"^\s*(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", re.M)
    for match in pattern.finditer(header):
        direction, _, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports.append((direction, name, width))
    return ports


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]


def band_tracks():
    """Return the set of M6 track numbers that lie in the reserved bands."""
    total = int(round(HEIGHT / M6_PITCH))
    gap = (total - 4 * BAND_TRACKS) / 4.0
    reserved = set()
    for band in range(4):
        start = int(round(gap / 2 + band * (BAND_TRACKS + gap)))
        reserved.update(range(start, start + BAND_TRACKS))
    return total, reserved


def band_edges():
    total, reserved = band_tracks()
    edges = []
    start = None
    for track in range(total + 1):
        inside = track in reserved
        if inside and start is None:
            start = track
        if not inside and start is not None:
            edges.append((start, track - 1))
            start = None
    return edges


def pin_tracks(count, total, reserved):
    """Spread count pins over the free tracks, every other one at least."""
    free = [t for t in range(2, total - 2) if t not in reserved and t - 1 not in reserved and t + 1 not in reserved]
    if 2 * count > len(free):
        sys.exit(f"lane_abstract: {count} pins do not fit on {len(free)} free tracks")
    step = len(free) / count
    return [free[int(i * step)] for i in range(count)]


def write_lef(path, ports):
    total, reserved = band_tracks()
    inputs = [b for d, n, w in ports if d == "input" and n != "core_clk" for b in bits(n, w)]
    outputs = [b for d, n, w in ports if d == "output" for b in bits(n, w)]
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO cpr_lane",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN cpr_lane 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    # Signal pins on the side edges
    for names, west in ((inputs, True), (outputs, False)):
        direction = "INPUT" if west else "OUTPUT"
        x0, x1 = (0.0, PIN_DEPTH) if west else (WIDTH - PIN_DEPTH, WIDTH)
        for name, track in zip(names, pin_tracks(len(names), total, reserved)):
            y = M6_OFFSET + track * M6_PITCH
            lines += [
                f"  PIN {name}",
                f"    DIRECTION {direction} ;",
                "    USE SIGNAL ;",
                "    PORT",
                "      LAYER M6 ;",
                f"        RECT {x0:.3f} {y - M6_WIDTH / 2:.3f} {x1:.3f} {y + M6_WIDTH / 2:.3f} ;",
                "    END",
                f"  END {name}",
            ]

    # Clock pin at the middle of the south edge
    x = round(WIDTH / 2 / 0.048) * 0.048 + 0.012
    lines += [
        "  PIN core_clk",
        "    DIRECTION INPUT ;",
        "    USE CLOCK ;",
        "    PORT",
        "      LAYER M5 ;",
        f"        RECT {x - M5_WIDTH / 2:.3f} 0.000 {x + M5_WIDTH / 2:.3f} {PIN_DEPTH:.3f} ;",
        "    END",
        "  END core_clk",
    ]

    # Supply straps on M6 outside the bands
    straps = {"VDD": [], "VSS": []}
    edges = band_edges()
    clear = [(0.0, edges[0][0] * M6_PITCH)]
    for (_, top), (bottom, _) in zip(edges, edges[1:]):
        clear.append(((top + 1) * M6_PITCH, bottom * M6_PITCH))
    clear.append(((edges[-1][1] + 1) * M6_PITCH, HEIGHT))
    for low, high in clear:
        y = low + STRAP_PITCH / 2
        net = "VDD"
        while y + STRAP_WIDTH < high - 1.0:
            straps[net].append(y)
            net = "VSS" if net == "VDD" else "VDD"
            y += STRAP_PITCH / 2
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for y in straps[net]:
            lines += ["      LAYER M6 ;", f"        RECT 1.000 {y:.3f} {WIDTH - 1.0:.3f} {y + STRAP_WIDTH:.3f} ;"]
        lines += ["    END", f"  END {net}"]

    # Obstructions below M6, and on M6 outside the bands
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.500 0.500 {WIDTH - 0.5:.3f} {HEIGHT - 0.5:.3f} ;"]
    lines += ["    LAYER M6 ;"]
    for low, high in clear:
        lines += [f"      RECT {PIN_DEPTH + 0.2:.3f} {max(low, 0.1):.3f} {WIDTH - PIN_DEPTH - 0.2:.3f} {min(high, HEIGHT - 0.1):.3f} ;"]
    lines += ["  END", "END cpr_lane", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


def table(values):
    return ", ".join(f"{v:.2f}" for v in values)


def write_liberty(path, ports, corner):
    scale, volts, temperature = CORNERS[corner]
    slews = [5.0, 20.0, 80.0]
    loads = [1.0, 20.0, 80.0]
    lines = [
        f"library (cpr_lane_{corner.lower()}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1nW";',
        "  capacitive_load_unit (1, ff);",
        f"  nom_process : 1; nom_voltage : {volts}; nom_temperature : {temperature};",
        "  input_threshold_pct_rise : 50; input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50; output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10; slew_upper_threshold_pct_rise : 90;",
        "  slew_lower_threshold_pct_fall : 10; slew_upper_threshold_pct_fall : 90;",
        "  lu_table_template (lane_delay) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1 ("{table(slews)}");',
        f'    index_2 ("{table(loads)}");',
        "  }",
        "  lu_table_template (lane_check) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        f'    index_1 ("{table(slews)}");',
        f'    index_2 ("{table(slews)}");',
        "  }",
    ]
    for width in sorted({w for _, _, w in ports if w > 1}):
        lines += [
            f"  type (bus{width}) {{",
            "    base_type : array; data_type : bit;",
            f"    bit_width : {width}; bit_from : {width - 1}; bit_to : 0; downto : true;",
            "  }",
        ]
    lines += [
        "  cell (cpr_lane) {",
        f"    area : {WIDTH * HEIGHT:.1f};",
        "    is_macro_cell : true;",
        "    dont_touch : true;",
        "    dont_use : true;",
        "    pin (core_clk) { direction : input; clock : true; capacitance : 4.0; }",
    ]
    def check(value):
        row = table([value * scale] * 3)
        return f'values ("{row}", "{row}", "{row}");'

    for direction, name, width in ports:
        if name == "core_clk":
            continue
        head = f"    bus ({name}) {{ bus_type : bus{width};" if width > 1 else f"    pin ({name}) {{"
        lines.append(head)
        if direction == "input":
            lines += [
                "      direction : input; capacitance : 1.0;",
                "      timing () { related_pin : core_clk; timing_type : setup_rising;",
                f"        rise_constraint (lane_check) {{ {check(INPUT_SETUP)} }}",
                f"        fall_constraint (lane_check) {{ {check(INPUT_SETUP)} }} }}",
                "      timing () { related_pin : core_clk; timing_type : hold_rising;",
                f"        rise_constraint (lane_check) {{ {check(INPUT_HOLD)} }}",
                f"        fall_constraint (lane_check) {{ {check(INPUT_HOLD)} }} }}",
            ]
        else:
            rows = []
            ramps = []
            for _ in slews:
                rows.append(table([(OUTPUT_DELAY + OUTPUT_PER_FF * c) * scale for c in loads]))
                ramps.append(table([(12.0 + 1.6 * c) * scale for c in loads]))
            delay = 'values ("' + '", "'.join(rows) + '");'
            ramp = 'values ("' + '", "'.join(ramps) + '");'
            lines += [
                "      direction : output; max_capacitance : 120.0;",
                "      timing () { related_pin : core_clk; timing_type : rising_edge; timing_sense : non_unate;",
                f"        cell_rise (lane_delay) {{ {delay} }}",
                f"        cell_fall (lane_delay) {{ {delay} }}",
                f"        rise_transition (lane_delay) {{ {ramp} }}",
                f"        fall_transition (lane_delay) {{ {ramp} }} }}",
            ]
        lines.append("    }")
    lines += ["  }", "}", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the ports
    ports = read_ports(args.rtl)
    print(f"lane_abstract: {len(ports)} ports, {sum(w for _, _, w in ports)} bits")

    # Write the views
    write_lef(out / "cpr_lane.lef", ports)
    for corner in CORNERS:
        write_liberty(out / f"cpr_lane_{corner}.lib", ports, corner)
    edges = band_edges()
    print("lane_abstract: M6 bands at " + ", ".join(f"{a * M6_PITCH:.2f}-{(b + 1) * M6_PITCH:.2f} um" for a, b in edges))
    print(f"lane_abstract: wrote {out}/cpr_lane.lef and cpr_lane_{{SS,TT,FF}}.lib")


if __name__ == "__main__":
    main()
