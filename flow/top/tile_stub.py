import sys
from pathlib import Path

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
side = 85.0
pins = [("clk", "input"), ("rst_n", "input"), ("elem_valid", "input"), ("load_valid", "input"),
        ("load_transpose", "input"), ("result_valid", "output"), ("scan_en", "input")]
pins += [(f"load_row[{i}]", "input") for i in range(6)]
pins += [(f"scan_in[{i}]", "input") for i in range(8)]
pins += [(f"scan_out[{i}]", "output") for i in range(8)]
lef = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO bmm_tile", "  CLASS BLOCK ;",
       "  ORIGIN 0 0 ;", "  FOREIGN bmm_tile 0 0 ;", f"  SIZE {side:.3f} BY {side:.3f} ;", "  SYMMETRY X Y ;"]
def pin(name, direction, x, layer="M5", use="SIGNAL"):
    # on the M5 track grid, which the top keeps by placing tiles on multiples of the pitch
    x = round(round((x - 0.012) / 0.048) * 0.048 + 0.012, 3)
    lef.extend([f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", f"    USE {use} ;", "    PORT",
                f"      LAYER {layer} ;", f"        RECT {x-0.012:.3f} 0.000 {x+0.012:.3f} 0.240 ;", "    END", f"  END {name}"])
step = side / 64
for b in range(64):
    c = (b + 0.5) * step
    pin(f"elem_data[{b}]", "input", c - 0.192)
    pin(f"load_data[{b}]", "input", c)
    pin(f"result_data[{b}]", "output", c + 0.192)
for i, (name, direction) in enumerate(pins):
    pin(name, direction, (i + 16.5) * step + 0.480)
for net, use, start in (("VDD", "POWER", 1.0), ("VSS", "GROUND", 3.0)):
    lef.extend([f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"])
    y = start
    while y + 0.5 < side:
        lef.append(f"        RECT 0.500 {y:.3f} {side-0.5:.3f} {y+0.5:.3f} ;")
        y += 4.0
    lef.extend(["    END", f"  END {net}"])
lef.append("  OBS")
for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
    lef.extend([f"    LAYER {layer} ;", f"      RECT 0.000 0.300 {side:.3f} {side:.3f} ;"])
lef.extend(["  END", "END bmm_tile", "END LIBRARY"])
(out / "bmm_tile.lef").open("w").write("\n".join(lef) + "\n")

def bus(name, width, direction, body):
    return [f"    bus ({name}) {{", f"      bus_type : bus{width} ;", f"      direction : {direction} ;"] + body + ["    }"]
setup = ['      timing () {', '        related_pin : "clk" ;', '        timing_type : setup_rising ;',
         '        rise_constraint (scalar) { values ("40") ; }', '        fall_constraint (scalar) { values ("40") ; }', '      }',
         '      timing () {', '        related_pin : "clk" ;', '        timing_type : hold_rising ;',
         '        rise_constraint (scalar) { values ("10") ; }', '        fall_constraint (scalar) { values ("10") ; }', '      }',
         '      capacitance : 1.0 ;']
clk2q = ['      timing () {', '        related_pin : "clk" ;', '        timing_type : rising_edge ;',
         '        cell_rise (scalar) { values ("90") ; }', '        cell_fall (scalar) { values ("90") ; }',
         '        rise_transition (scalar) { values ("20") ; }', '        fall_transition (scalar) { values ("20") ; }', '      }']
lib = ["library (LIBRARY) {", '  delay_model : table_lookup ;', '  time_unit : "1ps" ;', '  voltage_unit : "1V" ;',
       '  current_unit : "1mA" ;', '  capacitive_load_unit (1, ff) ;', '  pulling_resistance_unit : "1kohm" ;',
       '  leakage_power_unit : "1uW" ;', '  nom_voltage : 0.7 ;', '  nom_temperature : 25 ;', '  nom_process : 1 ;']
for w in (6, 8, 64):
    lib += [f"  type (bus{w}) {{", "    base_type : array ;", "    data_type : bit ;", f"    bit_width : {w} ;",
            f"    bit_from : {w-1} ;", "    bit_to : 0 ;", "    downto : true ;", "  }"]
lib += ["  cell (bmm_tile) {", f"    area : {side*side:.1f} ;", "    pin (clk) {", "      direction : input ;",
        "      clock : true ;", "      capacitance : 2.0 ;", "    }"]
for name in ("rst_n", "elem_valid", "load_valid", "load_transpose", "scan_en"):
    lib += [f"    pin ({name}) {{", "      direction : input ;"] + setup + ["    }"]
lib += ["    pin (result_valid) {", "      direction : output ;"] + clk2q + ["    }"]
lib += bus("elem_data", 64, "input", setup) + bus("load_data", 64, "input", setup) + bus("load_row", 6, "input", setup)
lib += bus("scan_in", 8, "input", setup) + bus("result_data", 64, "output", clk2q) + bus("scan_out", 8, "output", clk2q)
lib += ["  }", "}"]
# one view a corner, named as the tile's abstracts are
for corner in ("slow", "typical", "fast"):
    (out / f"bmm_tile_{corner}.lib").open("w").write("\n".join(lib).replace("LIBRARY", f"bmm_tile_{corner}") + "\n")
