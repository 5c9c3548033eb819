#!/usr/bin/env python3
# Cross-checks the readout macro's LEF, Liberty and Verilog views.

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

CELL = "readout_macro"
CORNERS = {
    "ss_100C_1v60": {"voltage": 1.60, "temperature": 100.0, "clock_to_output": 4.8},
    "tt_025C_1v80": {"voltage": 1.80, "temperature": 25.0, "clock_to_output": 2.6},
    "ff_n40C_1v95": {"voltage": 1.95, "temperature": -40.0, "clock_to_output": 1.0},
    "ss_n40C_1v60": {"voltage": 1.60, "temperature": -40.0, "clock_to_output": 4.8},
    "ff_100C_1v95": {"voltage": 1.95, "temperature": 100.0, "clock_to_output": 1.0},
}
PORTS = [
    ("clk", 1, "input"),
    ("event_valid", 1, "output"),
    ("event_channel", 9, "output"),
    ("event_level", 12, "output"),
    ("event_read_start", 1, "output"),
    ("eject_valid", 1, "input"),
    ("eject_channel", 9, "input"),
    ("analog_vref", 1, "input"),
    ("analog_ibias", 1, "input"),
    ("analog_monitor", 1, "output"),
]
EXPECTED = {}
for port_name, port_width, port_direction in PORTS:
    for index in range(port_width):
        EXPECTED[f"{port_name}[{index}]" if port_width > 1 else port_name] = port_direction

SETUP = 4.8
HOLD = 0.4
TOLERANCE = 0.0005

WIDTH = 1_000_000
HEIGHT = 450_000
GRID = 5
TRACKS = {"met2": (230, 460), "met4": (460, 920)}
METALS = ["met1", "met2", "met3", "met4", "met5"]
OBS_CLEARANCE = 500
SUPPLIES = {"VPWR": ("POWER", "met4"), "VGND": ("GROUND", "met4"), "VDDA": ("POWER", "met5")}

REPOSITORY = pathlib.Path(__file__).resolve().parents[1]
TECH_LEF = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def run_tool(command, script, scratch, name):
    path = scratch / f"{name}.tcl"
    path.write_text(script)
    result = subprocess.run(command + [str(path)], capture_output=True, text=True)
    (scratch / f"{name}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{name}: {command[0]} exited with {result.returncode}, see {scratch / (name + '.log')}")
    for line in (result.stdout + result.stderr).splitlines():
        if re.match(r"\[?(ERROR|WARNING)", line) or line.startswith(("Error", "Warning")):
            fail(f"{name}: {line}")
    return result.stdout.splitlines()


def run_sta(script, scratch, name):
    return run_tool(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit"], script, scratch, name)


def bus_base(pin):
    return pin.split("[")[0]


def read_stub(views, scratch):
    script = f"""
read_verilog {views / (CELL + '.v')}
link_design {CELL}
foreach port [get_ports *] {{ puts "PORT [get_full_name $port] [get_property $port direction]" }}
"""
    ports = {}
    for line in run_sta(script, scratch, "stub"):
        if line.startswith("PORT "):
            _, name, direction = line.split()
            ports[name] = direction
    return ports


def read_lef(views, scratch):
    script = f"""
read_lef {TECH_LEF}
read_lef {views / (CELL + '.lef')}
set master [[ord::get_db] findMaster {CELL}]
puts "SIZE [$master getWidth] [$master getHeight] [$master getType]"
foreach mterm [$master getMTerms] {{
  puts "PIN [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      puts "SHAPE [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
foreach box [$master getObstructions] {{
  puts "OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
"""
    lef = {"size": None, "pins": {}, "shapes": {}, "obs": []}
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"]
    for line in run_tool(command, script, scratch, "lef"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "SIZE":
            lef["size"] = (int(fields[1]), int(fields[2]), fields[3])
        elif fields[0] == "PIN":
            lef["pins"][fields[1]] = (fields[2].lower(), fields[3])
        elif fields[0] == "SHAPE":
            lef["shapes"].setdefault(fields[1], []).append((fields[2], tuple(int(value) for value in fields[3:7])))
        elif fields[0] == "OBS":
            lef["obs"].append((fields[1], tuple(int(value) for value in fields[2:6])))
    return lef


def write_wrapper(ports, path):
    widths = {}
    for name in ports:
        match = re.match(r"(\w+)\[(\d+)\]", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
        else:
            widths[name] = 0
    declarations = []
    for base, width in widths.items():
        direction = ports[f"{base}[0]" if width else base]
        declarations.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{base}")
    connections = ",\n".join(f"    .{base}({base})" for base in widths)
    ports_text = ",\n".join(declarations)
    path.write_text(f"module readout_check (\n{ports_text}\n);\n  {CELL} u_readout (\n{connections}\n  );\nendmodule\n")


def read_liberty(views, scratch, corner, ports):
    library = views / f"{CELL}_{corner}.lib"
    pins = " ".join(ports)
    script = f"""
read_liberty {library}
read_verilog {scratch / 'readout_check.v'}
link_design readout_check
create_clock -name clk -period 12.12 [get_ports clk]
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]
puts "AREA [get_property [get_lib_cells {CELL}] area]"
foreach pin [get_lib_pins {CELL}/*] {{ puts "LIBPIN [get_full_name $pin] [get_property $pin direction]" }}
puts "CELLEDGES [llength [concat {{*}}[get_timing_edges -of_objects [get_cells u_readout]]]]"
foreach pin {{{pins}}} {{
  if {{[catch {{get_timing_edges -from u_readout/clk -to u_readout/$pin}} edges]}} {{ set edges {{}} }}
  puts "EDGES $pin [llength [concat {{*}}$edges]]"
  foreach limit {{max min}} {{
    sta::redirect_string_begin
    report_dcalc -$limit -from u_readout/clk -to u_readout/$pin -digits 4
    set report [sta::redirect_string_end]
    foreach {{all kind value}} [regexp -all -inline {{(Delay|Check) = (-?[0-9.]+)}} $report] {{
      puts "ARC $pin $limit $kind $value"
    }}
  }}
}}
"""
    result = {"area": None, "pins": {}, "edges": {}, "cell_edges": None, "arcs": {}}
    for line in run_sta(script, scratch, f"liberty_{corner}"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "AREA":
            result["area"] = float(fields[1])
        elif fields[0] == "LIBPIN":
            result["pins"][fields[1]] = fields[2]
        elif fields[0] == "CELLEDGES":
            result["cell_edges"] = int(fields[1])
        elif fields[0] == "EDGES":
            result["edges"][fields[1]] = int(fields[2])
        elif fields[0] == "ARC":
            result["arcs"].setdefault((fields[1], fields[2], fields[3]), []).append(float(fields[4]))

    # Bus entries come with their bits, keep the bits only
    buses = {bus_base(name) for name in result["pins"] if "[" in name}
    result["pins"] = {name: direction for name, direction in result["pins"].items() if name not in buses}

    text = library.read_text()
    conditions = re.search(r'operating_conditions\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text)
    if not conditions or conditions.group(1) != corner:
        fail(f"{corner}: operating conditions not named {corner}")
    else:
        for key in ("voltage", "temperature"):
            found = re.search(rf"{key}\s*:\s*(-?[0-9.]+)", conditions.group(2))
            if not found or abs(float(found.group(1)) - CORNERS[corner][key]) > 1e-6:
                fail(f"{corner}: operating {key} is not {CORNERS[corner][key]}")
    if not re.search(r'time_unit\s*:\s*"1ns"', text):
        fail(f"{corner}: time unit is not 1ns")
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text, re.IGNORECASE):
        fail(f"{corner}: capacitance unit is not 1pf")
    return result


def check_directions(stub, lef, liberty):
    lef_signals = {name: direction for name, (direction, use) in lef["pins"].items() if use not in ("POWER", "GROUND")}
    views = {"LEF": lef_signals, "stub": stub}
    views.update({f"Liberty {corner}": result["pins"] for corner, result in liberty.items()})
    for view, pins in views.items():
        for name in sorted(set(EXPECTED) - set(pins)):
            fail(f"{view}: pin {name} is missing")
        for name in sorted(set(pins) - set(EXPECTED)):
            fail(f"{view}: pin {name} is not a macro pin")
        for name in sorted(set(pins) & set(EXPECTED)):
            if pins[name] != EXPECTED[name]:
                fail(f"{view}: pin {name} is {pins[name]}, expected {EXPECTED[name]}")


def overlaps(first, second, margin):
    return (first[0] < second[2] + margin and second[0] < first[2] + margin and
            first[1] < second[3] + margin and second[1] < first[3] + margin)


def check_lef(lef):
    if lef["size"] != (WIDTH, HEIGHT, "BLOCK"):
        fail(f"LEF: size and class {lef['size']}, expected {WIDTH} x {HEIGHT} BLOCK")

    for name, (use, layer) in SUPPLIES.items():
        if lef["pins"].get(name, (None, None))[1] != use:
            fail(f"LEF: {name} is not USE {use}")
        if any(shape_layer != layer for shape_layer, _ in lef["shapes"].get(name, [])):
            fail(f"LEF: {name} has shapes off {layer}")

    for name, shapes in list(lef["shapes"].items()) + [("OBS", lef["obs"])]:
        for layer, rect in shapes:
            if any(value % GRID for value in rect):
                fail(f"LEF: {name} {layer} {rect} is off the manufacturing grid")

    for name in EXPECTED:
        shapes = lef["shapes"].get(name, [])
        if len(shapes) != 1:
            fail(f"LEF: {name} has {len(shapes)} shapes")
            continue
        layer, (x0, y0, x1, y1) = shapes[0]
        analog = name.startswith("analog_")
        if analog and (layer != "met4" or y1 != HEIGHT):
            fail(f"LEF: analog pin {name} is not a met4 pin on the north edge")
        if not analog and (layer != "met2" or y0 != 0):
            fail(f"LEF: digital pin {name} is not a met2 pin on the south edge")
        offset, pitch = TRACKS.get(layer, (0, 1))
        if ((x0 + x1) // 2 - offset) % pitch:
            fail(f"LEF: {name} is off the {layer} track grid")

    # Supplies must be reachable: VPWR and VGND from the south on met4, VDDA from the west and east on met5
    for name in ("VPWR", "VGND"):
        if not any(rect[1] == 0 for _, rect in lef["shapes"].get(name, [])):
            fail(f"LEF: {name} does not reach the south edge")
    vdda_edges = {rect[0] for _, rect in lef["shapes"].get("VDDA", [])} | {rect[2] for _, rect in lef["shapes"].get("VDDA", [])}
    if not {0, WIDTH} <= vdda_edges:
        fail("LEF: VDDA does not reach both the west and the east edge")

    obs_layers = {layer for layer, _ in lef["obs"]}
    for layer in METALS:
        if layer not in obs_layers:
            fail(f"LEF: no obstruction on {layer}")

    # Access room: signal pins need their own and adjacent layers clear, supplies their own layer
    for name, shapes in lef["shapes"].items():
        for layer, rect in shapes:
            if name in SUPPLIES:
                layers = [layer]
            else:
                position = METALS.index(layer)
                layers = METALS[max(position - 1, 0):position + 2]
            for obs_layer, obs_rect in lef["obs"]:
                if obs_layer in layers and overlaps(rect, obs_rect, OBS_CLEARANCE):
                    fail(f"LEF: obstruction {obs_layer} {obs_rect} closer than {OBS_CLEARANCE} nm to {name}")
                    break


def check_timing(liberty):
    for corner, result in liberty.items():
        if result["area"] is None or abs(result["area"] - 450000) > 0.5:
            fail(f"{corner}: area is {result['area']}")
        # Every arc of the cell must be one of the clock arcs counted per pin, so the analog pins have none
        if result["cell_edges"] != sum(result["edges"].values()):
            fail(f"{corner}: {result['cell_edges']} arcs on the cell, {sum(result['edges'].values())} from clk")
        expected_delay = CORNERS[corner]["clock_to_output"]
        for name, direction in EXPECTED.items():
            arcs = {key[1:]: values for key, values in result["arcs"].items() if key[0] == name}
            edges = result["edges"].get(name, 0)
            if name.startswith("analog_") or name == "clk":
                if edges:
                    fail(f"{corner}: {name} has timing arcs")
                continue
            if direction == "output":
                expected = {("max", "Delay"): expected_delay, ("min", "Delay"): expected_delay}
            else:
                expected = {("max", "Check"): SETUP, ("min", "Check"): HOLD}
            for key, value in expected.items():
                found = arcs.get(key, [])
                if len(found) != 2 or any(abs(number - value) > TOLERANCE for number in found):
                    fail(f"{corner}: {name} {key[0]} {key[1].lower()} is {found}, expected {value} for rise and fall")


def plant(path, old, new):
    text = path.read_text()
    if old not in text:
        fail(f"cannot plant a fault in {path.name}")
    path.write_text(text.replace(old, new, 1))


def corrupt(views, scratch):
    # One planted fault per kind of view, each of which the check must report
    bad = scratch / "bad_views"
    if bad.exists():
        shutil.rmtree(bad)
    shutil.copytree(views, bad, ignore=shutil.ignore_patterns("*.py", "*.tcl"))
    plant(bad / f"{CELL}.lef", "PIN eject_valid\n    DIRECTION INPUT", "PIN eject_valid\n    DIRECTION OUTPUT")
    plant(bad / f"{CELL}_ss_100C_1v60.lib", 'rise_constraint (scalar) { values ("4.8000")', 'rise_constraint (scalar) { values ("4.5000")')
    plant(bad / f"{CELL}.v", "output wire        event_read_start", "input  wire        event_read_start")
    return bad


def check_generated(views, scratch):
    generated = scratch / "generated"
    subprocess.run([sys.executable, str(pathlib.Path(__file__).resolve().parent / "gen_readout_views.py"), "--out", str(generated)], check=True)
    for path in sorted(generated.iterdir()):
        if not (views / path.name).exists() or (views / path.name).read_text() != path.read_text():
            fail(f"{path.name} differs from what the generator writes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parent)
    parser.add_argument("--scratch", type=pathlib.Path, default=REPOSITORY / "build" / "macro" / "check")
    parser.add_argument("--bad", action="store_true", help="check a copy with planted faults, which must fail")
    arguments = parser.parse_args()

    scratch = arguments.scratch
    scratch.mkdir(parents=True, exist_ok=True)
    views = corrupt(arguments.views, scratch) if arguments.bad else arguments.views

    stub = read_stub(views, scratch)
    if not stub:
        fail("stub: no ports read")
        return 1
    lef = read_lef(views, scratch)
    write_wrapper(EXPECTED, scratch / "readout_check.v")
    liberty = {corner: read_liberty(views, scratch, corner, EXPECTED) for corner in CORNERS}

    check_generated(views, scratch)
    check_directions(stub, lef, liberty)
    check_lef(lef)
    check_timing(liberty)

    if failures:
        print(f"readout macro views: {len(failures)} failures")
        return 1
    print(f"readout macro views: {len(EXPECTED)} pins agree in LEF, stub and {len(liberty)} Liberty corners, timing and access checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
