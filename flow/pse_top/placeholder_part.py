#!/usr/bin/env python3
"""Placeholder partition views"""

import argparse
import re
from pathlib import Path

TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012
PIN_PITCH = 2 * TRACK_PITCH
PIN_DEPTH = 0.5
CORNER_HEIGHT = 20.0
RIGHT_EDGE_PORTS = ("drain_", "clk", "rst_n", "test_mode", "scan_")
STRAP_WIDTH = 0.12
STRAP_SPACING = 0.072
STRAP_PITCH = 5.4
STRAP_OFFSET = 1.2
PORT_DELAY_PS = 200


def package_constants(text):
    return {name: int(value) for name, value in
            re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}


def port_list(rtl, constants):
    text = rtl.read_text()
    header = text[text.index("(", text.index("module pse_part")):text.index(");")]
    buses = []
    for direction, width, name in re.findall(
            r"(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header):
        bits = 1
        if width:
            left, right = width[1:-1].split(":")
            for key, value in constants.items():
                left = re.sub(rf"\b{key}\b", str(value), left)
            bits = eval(left, {}) - int(right) + 1
        buses.append((direction, name, bits))
    return buses


def bit_list(buses):
    ports = []
    for direction, name, bits in buses:
        if bits == 1:
            ports.append((direction, name))
        else:
            ports.extend((direction, f"{name}[{bit}]") for bit in range(bits))
    return ports


def pin_places(ports, width, height):
    right = [port for port in ports if port[1].startswith(RIGHT_EDGE_PORTS)]
    top = [port for port in ports if port not in right]
    top_count = int((width / 3) / PIN_PITCH) - 2
    right_count = int(CORNER_HEIGHT / PIN_PITCH) - 2
    if len(top) > top_count or len(right) > right_count:
        raise SystemExit(f"placeholder: {len(ports)} pins do not fit the pin corner")
    last_x = TRACK_OFFSET + TRACK_PITCH * int((width - 1) / TRACK_PITCH)
    last_y = TRACK_OFFSET + TRACK_PITCH * int((height - 1) / TRACK_PITCH)
    places = []
    for index, port in enumerate(top):
        x = last_x - index * PIN_PITCH
        places.append((port, "M5", (x - 0.012, height - PIN_DEPTH, x + 0.012, height)))
    for index, port in enumerate(right):
        y = last_y - index * PIN_PITCH
        places.append((port, "M4", (width - PIN_DEPTH, y - 0.012, width, y + 0.012)))
    return places


def write_lef(path, places, width, height):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO pse_part", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             "  FOREIGN pse_part 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;",
             "  SYMMETRY X Y ;"]
    for (direction, name), layer, box in places:
        lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;",
                  "    USE SIGNAL ;", "    PORT", f"      LAYER {layer} ;",
                  "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*box),
                  "    END", f"  END {name}"]

    # Supply straps on M5 stop short of the pin corner
    corner_left = width * 2 / 3
    vss_offset = STRAP_OFFSET + STRAP_WIDTH + STRAP_SPACING
    for net, offset in (("VDD", STRAP_OFFSET), ("VSS", vss_offset)):
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  "      LAYER M5 ;"]
        x = offset
        while x + STRAP_WIDTH < width - 1:
            top = height - 2 if x > corner_left - 1 else height
            lines.append(f"        RECT {x:.3f} 0.000 {x + STRAP_WIDTH:.3f} {top:.3f} ;")
            x += STRAP_PITCH
        lines += ["    END", f"  END {net}"]

    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    for layer in ("M4", "M5"):
        lines += [f"    LAYER {layer} ;",
                  f"      RECT 0.000 0.000 {width - 1:.3f} {height - 1:.3f} ;"]
    lines += ["  END", "END pse_part", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def pin_timing(direction):
    if direction == "input":
        return ["      timing () {", '        related_pin : "clk" ;',
                "        timing_type : setup_rising ;",
                f'        rise_constraint (scalar) {{ values ("{PORT_DELAY_PS}") ; }}',
                f'        fall_constraint (scalar) {{ values ("{PORT_DELAY_PS}") ; }}',
                "      }", "      timing () {", '        related_pin : "clk" ;',
                "        timing_type : hold_rising ;",
                '        rise_constraint (scalar) { values ("0") ; }',
                '        fall_constraint (scalar) { values ("0") ; }', "      }"]
    return ["      timing () {", '        related_pin : "clk" ;',
            "        timing_type : rising_edge ;",
            f'        cell_rise (scalar) {{ values ("{PORT_DELAY_PS}") ; }}',
            f'        cell_fall (scalar) {{ values ("{PORT_DELAY_PS}") ; }}',
            '        rise_transition (scalar) { values ("20") ; }',
            '        fall_transition (scalar) { values ("20") ; }', "      }"]


def write_liberty(path, buses, width, height):
    lines = ["library (pse_part_placeholder) {", '  time_unit : "1ps" ;',
             '  capacitive_load_unit (1, ff) ;', '  voltage_unit : "1V" ;',
             '  current_unit : "1mA" ;', '  pulling_resistance_unit : "1kohm" ;',
             "  nom_voltage : 0.63 ;", "  nom_temperature : 100 ;", "  nom_process : 1 ;",
             "  delay_model : table_lookup ;", "  bus_naming_style : \"%s[%d]\" ;"]
    for bits in sorted({bits for _, _, bits in buses if bits > 1}):
        lines += [f"  type (bus{bits}) {{", "    base_type : array ;", "    data_type : bit ;",
                  f"    bit_width : {bits} ;", f"    bit_from : {bits - 1} ;", "    bit_to : 0 ;",
                  "    downto : true ;", "  }"]
    lines += ["  cell (pse_part) {", f"    area : {width * height:.1f} ;",
              "    is_macro_cell : true ;"]
    for direction, name, bits in buses:
        if name == "clk":
            lines += ["    pin (clk) {", "      direction : input ;", "      clock : true ;",
                      "      capacitance : 2.0 ;", "    }"]
            continue
        kind = f"bus ({name})" if bits > 1 else f"pin ({name})"
        lines += [f"    {kind} {{", f"      direction : {direction} ;"]
        if bits > 1:
            lines.append(f"      bus_type : bus{bits} ;")
        if direction == "input":
            lines.append("      capacitance : 1.0 ;")
        lines += pin_timing(direction)
        lines.append("    }")
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", type=Path, default=Path("flow/pse_part/config.mk"),
                        help="partition layout settings that give its size")
    parser.add_argument("--out", type=Path, default=Path("build/pse_top/part"))
    arguments = parser.parse_args()

    settings = dict(re.findall(r"export\s+(PART_WIDTH|PART_HEIGHT)\s*=\s*([\d.]+)",
                               arguments.config.read_text()))
    if len(settings) != 2:
        raise SystemExit(f"placeholder: no PART_WIDTH and PART_HEIGHT in {arguments.config}")
    arguments.width = float(settings["PART_WIDTH"])
    arguments.height = float(settings["PART_HEIGHT"])

    constants = package_constants(Path("rtl/pse_pkg.sv").read_text())
    buses = port_list(Path("rtl/pse_part.sv"), constants)
    ports = bit_list(buses)
    places = pin_places(ports, arguments.width, arguments.height)

    arguments.out.mkdir(parents=True, exist_ok=True)
    write_lef(arguments.out / "pse_part.lef", places, arguments.width, arguments.height)
    for corner in ("slow", "typical", "fast"):
        write_liberty(arguments.out / f"pse_part_{corner}.lib", buses, arguments.width, arguments.height)
    print(f"placeholder: pse_part {arguments.width} x {arguments.height} um, "
          f"{len(ports)} pins, in {arguments.out}")


if __name__ == "__main__":
    main()
