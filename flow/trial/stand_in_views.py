#!/usr/bin/env python3
# Stand-in views of the block for a dry run

import argparse
import os
import re

DIE = (442.26, 294.84)
NOTCH = (287.469, 176.904)
PIN_SIZE = {"M5": (0.024, 0.084), "M6": (0.070, 0.032)}
METALS = [f"M{level}" for level in range(1, 10)]

# Figures of the timing stand-in (ps, fF): setup, hold, clock-to-output, insertion
CORNERS = {
    "slow": {"voltage": 0.63, "temperature": 100.0, "setup": 420.0, "hold": 25.0, "output": 560.0,
             "insertion": (250.0, 290.0), "scale": 1.0},
    "fast": {"voltage": 0.77, "temperature": 0.0, "setup": 230.0, "hold": 12.0, "output": 300.0,
             "insertion": (130.0, 150.0), "scale": 0.55},
}


def bits(name, low, high):
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def on_track(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


def pin_places():
    """(name, direction, layer, x, y) of every pin, as the top's pin step lays them out."""
    places = []
    pitch_m6 = 0.064
    clk_y = 147.408
    places.append(("clk", "input", "M6", 0.035, clk_y))
    left = ["test_mode", "scan_en"] + bits("scan_in", 0, 36) + bits("scan_out", 0, 36)
    for row, (first, second) in enumerate(zip(left[0::2], left[1::2])):
        for name, y in ((first, clk_y - (row + 1) * 4 * pitch_m6), (second, clk_y + (row + 1) * 4 * pitch_m6)):
            places.append((name, "output" if name.startswith("scan_out") else "input", "M6", 0.035, y))
    places.append(("rst_n", "input", "M6", 0.035, on_track(2.0, 0.016, pitch_m6)))

    step = 4 * 0.048
    inputs = ["in_ready", "in_valid", "in_error"] + bits("in_data", 0, 143)
    start = on_track(NOTCH[0] + 8.0, 0.012, 0.048)
    for index, name in enumerate(inputs):
        direction = "output" if name in ("in_ready", "in_error") else "input"
        places.append((name, direction, "M5", start + index * step, 0.042))

    outputs = ["out_clk", "out_rst_n", "out_valid", "out_ready", "out_first", "out_last"] + bits("out_data", 0, 127)
    start = on_track(NOTCH[0] + 1.0, 0.012, 0.048)
    for index, name in enumerate(outputs):
        direction = "input" if name in ("out_clk", "out_rst_n", "out_ready") else "output"
        places.append((name, direction, "M5", start + index * step, NOTCH[1] - 0.042 - 2 * 0.048))
    return places


def write_lef(path, places):
    # The obstruction covers the bounding box on every metal, as the abstract writer's
    # bloated form does.
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO pse_top", "  FOREIGN pse_top 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {DIE[0]:g} BY {DIE[1]:g} ;"]
    for name, direction, layer, x, y in places:
        width, height = PIN_SIZE[layer]
        lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;",
                  f"        RECT {x - width / 2:.3f} {y - height / 2:.3f} {x + width / 2:.3f} {y + height / 2:.3f} ;",
                  "    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in METALS:
        lines += [f"    LAYER {layer} ;", f"     RECT 0 0 {DIE[0]:g} {DIE[1]:g} ;"]
    lines += ["  END", "END pse_top", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def clock_of(name):
    return "out_clk" if re.match(r"out_|scan_(in|out)\[36\]", name) else "clk"


def write_lib(path, corner, places):
    figures = CORNERS[corner]
    scale = figures["scale"]
    lines = [f"library (pse_top_{corner}) {{", "  delay_model : table_lookup;", '  time_unit : "1ps";',
             '  voltage_unit : "1v";', '  current_unit : "1mA";', '  pulling_resistance_unit : "1kohm";',
             "  capacitive_load_unit (1,fF);", f"  nom_voltage : {figures['voltage']};",
             f"  nom_temperature : {figures['temperature']};", "  nom_process : 1.0;",
             "  input_threshold_pct_rise : 50;", "  input_threshold_pct_fall : 50;",
             "  output_threshold_pct_rise : 50;", "  output_threshold_pct_fall : 50;",
             "  slew_lower_threshold_pct_rise : 10;", "  slew_lower_threshold_pct_fall : 10;",
             "  slew_upper_threshold_pct_rise : 90;", "  slew_upper_threshold_pct_fall : 90;",
             "  lu_table_template(load) {", "    variable_1 : total_output_net_capacitance;",
             '    index_1("1.44, 5.76, 23.04, 92.16");', "  }"]
    buses = {}
    for name, *_ in places:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    for base, indices in buses.items():
        lines += [f'  type ("{base}") {{', "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {max(indices) + 1};", f"    bit_from : {max(indices)};", "    bit_to : 0;",
                  "  }"]
    lines += ['  cell ("pse_top") {', "    area : 130400;", "    is_macro_cell : true;"]

    def timing(name, direction):
        if name in ("clk", "out_clk"):
            low, high = figures["insertion"]
            return ["      clock : true;"] + [
                f"      timing() {{ timing_sense : positive_unate; timing_type : {kind}; "
                f'cell_rise(scalar) {{ values("{value}"); }} cell_fall(scalar) {{ values("{value}"); }} }}'
                for kind, value in (("min_clock_tree_path", low), ("max_clock_tree_path", high))]
        if name in ("rst_n", "out_rst_n", "test_mode", "scan_en"):
            return []
        clock = clock_of(name)
        if direction == "input":
            return [f'      timing() {{ related_pin : "{clock}"; timing_type : {kind}; '
                    f'rise_constraint(scalar) {{ values("{value}"); }} fall_constraint(scalar) {{ values("{value}"); }} }}'
                    for kind, value in (("setup_rising", figures["setup"]), ("hold_rising", figures["hold"]))]
        delays = ", ".join(f"{figures['output'] + load * 1.2 * scale:.1f}" for load in (1.44, 5.76, 23.04, 92.16))
        slews = ", ".join(f"{10 + load * 2.5 * scale:.1f}" for load in (1.44, 5.76, 23.04, 92.16))
        return [f'      timing() {{ related_pin : "{clock}"; timing_type : rising_edge;',
                f'        cell_rise(load) {{ values("{delays}"); }} cell_fall(load) {{ values("{delays}"); }}',
                f'        rise_transition(load) {{ values("{slews}"); }} fall_transition(load) {{ values("{slews}"); }}',
                "      }"]

    done = set()
    for name, direction, *_ in places:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match and match.group(1) not in done:
            base = match.group(1)
            done.add(base)
            lines += [f'    bus ("{base}") {{', f"      bus_type : {base};", f"      direction : {direction};"]
            for bit in sorted(buses[base], reverse=True):
                lines += [f'      pin ("{base}[{bit}]") {{', f"        direction : {direction};"]
                if direction == "input":
                    lines.append("        capacitance : 0.6;")
                lines += ["  " + line for line in timing(f"{base}[{bit}]", direction)] + ["      }"]
            lines.append("    }")
        elif not match:
            lines += [f'    pin ("{name}") {{', f"      direction : {direction};"]
            if direction == "input":
                lines.append("      capacitance : 0.6;")
            lines += timing(name, direction) + ["    }"]
    lines += ["  }", "}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write a stand-in abstract and timing views of pse_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    places = pin_places()
    write_lef(os.path.join(args.out, "pse_top.lef"), places)
    for corner in CORNERS:
        write_lib(os.path.join(args.out, f"pse_top_{corner}.lib"), corner, places)
    print(f"stand-in views: {len(places)} pins, abstract and {len(CORNERS)} timing views in {args.out}", flush=True)


if __name__ == "__main__":
    main()
