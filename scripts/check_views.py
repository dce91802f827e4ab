#!/usr/bin/env python3
# Top view read-back

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK, "ihp-sg13g2/libs.ref")
MODES = ["func_h", "func_l", "scan_shift"]
SRAM_MACROS = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]
CHANNELS = ["u_channel0", "u_channel1", "u_channel2", "u_channel3"]

# Kit Liberty of each corner (cells, SRAMs), its nominal voltage and the capacitance scale of its parasitics
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", 1.08, 1.12),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C", 1.20, 1.0),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", 1.32, 0.88),
}

# Pin placement of the specification's floorplan
PIN_SIDES = [
    (r"clk_adc_[hl]|adc_marker|adc_data\[\d+\]", "west", "Metal3"),
    (r"out_clk|out_marker|out_data\[\d+\]", "east", "Metal3"),
    (r"rst_smp_n|rst_apb_n|clk_scan|clk_apb|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]|apb_\w+(\[\d+\])?|stat_\w+",
     "north", "Metal4"),
]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal2"
OBSTRUCTION_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}

# GDS layer numbers of the kit, with the pin and text datatypes
GDS_LAYERS = {"Metal3": 30, "Metal4": 50, "TopMetal2": 134}
GDS_DRAWING, GDS_PIN, GDS_TEXT = 0, 2, 25
GDS_BOUNDARY = (189, 4)

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_clock_sense", "set_sense",
    "set_input_delay", "set_output_delay", "set_input_transition", "set_driving_cell", "set_drive", "set_load",
    "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
    "set_disable_timing", "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_units", "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode", "group_path",
}
SDC_OBJECT_COMMANDS = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "list"}


def log(message):
    print(f"check_views: {message}", flush=True)


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def check(self, name, problems):
        problems = [problem for problem in problems if problem]
        if problems:
            self.failed.append(name)
            log(f"FAIL {name}")
            for problem in problems[:12]:
                log(f"  {problem}")
            if len(problems) > 12:
                log(f"  ... {len(problems) - 12} more")
        else:
            self.passed += 1
            log(f"PASS {name}")


def run_tool(command, script, work, name, timeout):
    path = os.path.join(work, f"{name}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log_path = os.path.join(work, f"{name}.log")
    started = time.time()
    try:
        result = subprocess.run(command + [path], cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout)
        output = result.stdout.decode(errors="replace")
        failure = result.returncode and f"exit code {result.returncode}"
    except subprocess.TimeoutExpired as error:
        output, failure = (error.stdout or b"").decode(errors="replace"), f"time-out after {timeout} s"
    except OSError as error:
        output, failure = "", f"could not start: {error}"
    with open(log_path, "w") as handle:
        handle.write(output)
    log(f"  {name}: {time.time() - started:.0f} s, log {log_path}")
    problems = [f"{command[0]} failed ({failure}), see {log_path}"] if failure else []
    if not failure and "CHECK_DONE" not in output:
        problems.append(f"{command[0]} stopped before the end of its script, see {log_path}")
    return output, problems


def statements(path):
    text = open(path).read()
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.split("\n") if line.strip() and not line.strip().startswith("#")]


def strip_braces(statement):
    previous = None
    while previous != statement:
        previous = statement
        statement = re.sub(r"\{[^{}]*\}", "{}", statement)
    return statement


def sdc_alone_problems(path):
    problems = []
    for statement in statements(path):
        bare = strip_braces(statement)
        command = bare.split()[0]
        if command not in SDC_COMMANDS:
            problems.append(f"{os.path.basename(path)}: '{command}' is no SDC command: {statement[:100]}")
        for inner in re.findall(r"\[(\S+)", bare):
            if inner not in SDC_OBJECT_COMMANDS:
                problems.append(f"{os.path.basename(path)}: [{inner} ...] is no object query: {statement[:100]}")
        if "$" in bare:
            problems.append(f"{os.path.basename(path)}: unresolved variable: {statement[:100]}")
    return problems


def clock_definitions(sdc_statements):
    port_clocks, inner_clocks, output_clocks = {}, {}, set()
    for statement in sdc_statements:
        match = re.match(r"create_clock -name (\S+) .*\[get_ports \{([^}]+)\}\]$", statement)
        if match:
            port_clocks[match.group(1)] = match.group(2)
        match = re.match(r"create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{([^}]+)\}\].* "
                         r"\[get_(pins|ports) \{[^}]+\}\]$", statement)
        if match and match.group(3) == "pins":
            inner_clocks[match.group(1)] = match.group(2)
        elif match:
            output_clocks.add(match.group(1))
    return port_clocks, inner_clocks, output_clocks


def expected_model(sdc_statements):
    # Derive the timing model's constraints from the mode's as the views script states it
    port_clocks, inner_clocks, output_clocks = clock_definitions(sdc_statements)
    replaced = set(inner_clocks) | output_clocks
    model = []
    for statement in sdc_statements:
        match = re.match(r"set_driving_cell .*\[get_ports \{([^}]+)\}\]$", statement)
        if match and match.group(1) in port_clocks.values():
            continue
        match = re.match(r"(create_generated_clock -name|set_clock_uncertainty -\S+ \S+|"
                         r"set_propagated_clock \[get_clocks) \{?([^\s}]+)", statement)
        if match and match.group(2) in replaced:
            continue
        match = re.match(r"set_output_delay .*-clock \[get_clocks \{([^}]+)\}\]", statement)
        if match and match.group(1) in output_clocks:
            continue
        for clock, master in inner_clocks.items():
            statement = statement.replace(f"[get_clocks {{{clock}}}]", f"[get_clocks {{{master}}}]")
        model.append(statement)
    return model


def parse_records(output, kind):
    return [line.split()[1:] for line in output.splitlines() if line.startswith(kind + " ")]


def openroad_script(views):
    tech = os.path.join(KIT, "sg13g2_stdcell/lef/sg13g2_tech.lef")
    lefs = [os.path.join(KIT, "sg13g2_stdcell/lef/sg13g2_stdcell.lef")]
    lefs += [os.path.join(KIT, f"sg13g2_sram/lef/{macro}.lef") for macro in SRAM_MACROS]
    reads = "\n".join(f"read_lef {path}" for path in [tech] + lefs)
    return f"""# Layout and netlist read-back
{reads}

# Link the netlists with the partitions as logic
read_verilog {views}/tic_channel.v
read_verilog {views}/tic_top.v
link_design tic_top
set block [ord::get_db_block]
puts "INSTANCES [llength [$block getInsts]]"
foreach bterm [$block getBTerms] {{
  puts "PORT [$bterm getName] [$bterm getIoType]"
}}
foreach channel {{{" ".join(CHANNELS)}}} {{
  puts "CHANNEL_CELLS $channel [llength [lsearch -all -glob [lmap inst [$block getInsts] {{$inst getName}}] $channel/*]]"
}}

# Read the abstract
read_lef {views}/tic_top.lef
set master [[ord::get_db] findMaster tic_top]
if {{$master == "NULL"}} {{
  error "no macro tic_top in the abstract"
}}
puts "DBU [[ord::get_db_tech] getDbUnitsPerMicron]"
lassign [$master getOrigin] origin_x origin_y
puts "MACRO [$master getType] $origin_x $origin_y [$master getWidth] [$master getHeight]"
foreach mterm [$master getMTerms] {{
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      puts "PIN [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
foreach box [$master getObstructions] {{
  puts "OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
puts CHECK_DONE
"""


def sta_script(views, mode, corner):
    cells, sram, _, _ = CORNERS[corner]
    libraries = [os.path.join(KIT, f"sg13g2_stdcell/lib/sg13g2_stdcell_{cells}.lib")]
    libraries += [os.path.join(KIT, f"sg13g2_sram/lib/{macro}_{sram}.lib") for macro in SRAM_MACROS]
    reads = "\n".join(f"read_liberty {path}" for path in libraries)
    channel_spef = "\n".join(f"read_spef -path {channel} {views}/tic_channel_{corner}.spef" for channel in CHANNELS)
    library = f"tic_top_{mode}_{corner}"
    return f"""# Timing view read-back, mode {mode}, corner {corner}
{reads}

# Link the netlists with the partitions as logic
read_verilog {views}/tic_channel.v
read_verilog {views}/tic_top.v
link_design -no_black_boxes tic_top
foreach channel {{{" ".join(CHANNELS)}}} {{
  set instance [get_cells -quiet $channel]
  puts "CHANNEL $channel [expr {{$instance eq "" ? "missing" : [get_property $instance ref_name]}}]"
}}
foreach port [all_inputs] {{
  set net [get_nets -quiet [get_full_name $port]]
  if {{$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0}} {{
    puts "UNREAD [get_full_name $port]"
  }}
}}

# Read the timing view after the link, which takes tic_top from the netlist
puts VIEW_BEGIN
read_liberty {views}/{library}.lib
puts VIEW_END
set library [sta::find_liberty {library}]
if {{$library == "NULL"}} {{
  error "no library {library} in {library}.lib"
}}
set cell [$library find_liberty_cell tic_top]
if {{$cell == "NULL"}} {{
  error "no cell tic_top in {library}.lib"
}}
set ports [$cell liberty_port_iterator]
while {{[$ports has_next]}} {{
  set port [$ports next]
  set bits [list $port]
  if {{[$port is_bus]}} {{
    set bits {{}}
    set members [$port member_iterator]
    while {{[$members has_next]}} {{
      lappend bits [$members next]
    }}
    $members finish
  }}
  foreach bit $bits {{
    puts "LIBPIN [$bit name] [get_property $bit direction] [get_property $bit is_clock]"
  }}
}}
$ports finish
foreach arc_set [$cell timing_arc_sets] {{
  set from [$arc_set from]
  puts "ARC [expr {{$from == "NULL" ? "-" : [$from name]}}] [[$arc_set to] name] [string map {{{{ }} _}} [$arc_set role]]"
}}

# Read both levels' parasitics
puts SPEF_BEGIN
read_spef {views}/tic_top_{corner}.spef
{channel_spef}
puts SPEF_END
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
set unannotated ?
set partial ?
regexp {{Found (\\d+) unannotated drivers}} $annotation -> unannotated
regexp {{Found (\\d+) partially unannotated drivers}} $annotation -> partial
puts "ANNOTATION $unannotated $partial"

# Read the mode's constraints
puts SDC_BEGIN
read_sdc {views}/tic_top_{mode}.sdc
puts SDC_END
puts "CLOCKS [lsort [lmap clock [all_clocks] {{get_name $clock}}]]"
puts "SLACK [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::worst_slack_cmd min] 3]"
puts CHECK_DONE
"""


def section(output, begin, end):
    lines = output.splitlines()
    if begin not in lines or end not in lines:
        return None
    return lines[lines.index(begin) + 1:lines.index(end)]


def check_layout(checks, views, work, timeout):
    log("Reading the abstract and the netlists in openroad")
    output, problems = run_tool(["openroad", "-no_init", "-exit"], openroad_script(views), work, "openroad", timeout)
    checks.check("openroad session", problems)
    ports = {name: direction for name, direction in parse_records(output, "PORT")}
    macro = parse_records(output, "MACRO")
    dbu = parse_records(output, "DBU")
    pins = {}
    for name, use, direction, layer, *box in parse_records(output, "PIN"):
        pins.setdefault(name, {"use": use, "direction": direction, "boxes": []})["boxes"].append(
            (layer, *map(int, box)))
    obstructions = [(layer, *map(int, box)) for layer, *box in parse_records(output, "OBS")]

    # Netlist
    problems = [] if ports else ["no port read from tic_top.v"]
    for name, count in parse_records(output, "CHANNEL_CELLS"):
        if int(count) == 0:
            problems.append(f"{name} has no cell in the linked netlist")
    checks.check("netlist links in openroad", problems)

    # Outline and pins
    if len(macro) != 1 or len(dbu) != 1:
        checks.check("abstract", ["no macro tic_top read from tic_top.lef"])
        return None
    kind, origin_x, origin_y, width, height = macro[0][0], *map(int, macro[0][1:])
    checks.check("abstract is a block at the origin", [
        kind != "BLOCK" and f"class {kind}, not BLOCK",
        (origin_x, origin_y) != (0, 0) and f"origin {origin_x} {origin_y}"])

    problems = []
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) | set(signal_pins)):
        if name not in signal_pins:
            problems.append(f"port {name} of the netlist has no pin in the abstract")
        elif name not in ports:
            problems.append(f"pin {name} of the abstract is no port of the netlist")
        elif ports[name] != signal_pins[name]["direction"]:
            problems.append(f"{name} is {ports[name]} in the netlist and {signal_pins[name]['direction']} in the abstract")
    checks.check("abstract pins match the netlist ports", problems)

    problems = []
    for name, pin in sorted(signal_pins.items()):
        sides = [(side, layer) for pattern, side, layer in PIN_SIDES if re.fullmatch(pattern, name)]
        if len(sides) != 1:
            problems.append(f"{name} has no single edge in the floorplan")
            continue
        side, layer = sides[0]
        for box_layer, x0, y0, x1, y1 in pin["boxes"]:
            touches = {"west": x0 == 0, "east": x1 == width, "north": y1 == height, "south": y0 == 0}[side]
            inside = 0 <= x0 < x1 <= width and 0 <= y0 < y1 <= height
            if box_layer != layer or not touches or not inside:
                problems.append(f"{name} has {box_layer} ({x0} {y0} {x1} {y1}), not {layer} on the {side} edge")
    checks.check("signal pins on their edge and layer", problems)

    problems = []
    for name, use in SUPPLY_PINS.items():
        pin = pins.get(name)
        if not pin:
            problems.append(f"no supply pin {name}")
            continue
        if pin["use"] != use:
            problems.append(f"{name} is {pin['use']}, not {use}")
        layers = {box[0] for box in pin["boxes"]}
        if layers != {SUPPLY_LAYER}:
            problems.append(f"{name} is on {sorted(layers)}, not {SUPPLY_LAYER} alone")
    extra = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND") and name not in SUPPLY_PINS)
    if extra:
        problems.append(f"other supply pins {extra}")
    checks.check(f"supply pins on {SUPPLY_LAYER}", problems)

    layers = {box[0] for box in obstructions}
    checks.check("obstructions on Metal1 to Metal5 and TopMetal1", [
        layers != OBSTRUCTION_LAYERS and f"obstructions on {sorted(layers)}, not {sorted(OBSTRUCTION_LAYERS)}"])
    return {"dbu": int(dbu[0][0]), "width": width, "height": height, "pins": pins, "ports": ports}


def check_gds(checks, views, abstract):
    log("Reading the GDS")
    try:
        import klayout.db as kdb
    except ImportError as error:
        checks.check("GDS read", [f"KLayout's Python module is missing: {error}"])
        return
    layout = kdb.Layout()
    try:
        layout.read(os.path.join(views, "tic_top.gds"))
    except RuntimeError as error:
        checks.check("GDS read", [str(error)])
        return
    tops = [cell.name for cell in layout.top_cells()]
    checks.check("GDS has the one top cell tic_top", [tops != ["tic_top"] and f"top cells {tops}"])
    if "tic_top" not in tops:
        return
    top = layout.cell("tic_top")
    if abs(layout.dbu * abstract["dbu"] - 1.0) > 1e-9:
        checks.check("GDS and LEF units", [f"GDS unit {layout.dbu} um against {abstract['dbu']} LEF units per um"])
        return

    # Outline
    outline = kdb.Box(0, 0, abstract["width"], abstract["height"])
    boundary_layer = layout.find_layer(*GDS_BOUNDARY)
    boundary = top.bbox_per_layer(boundary_layer) if boundary_layer is not None else kdb.Box()
    checks.check("GDS outline matches the abstract", [
        boundary != outline and f"boundary {GDS_BOUNDARY[0]}/{GDS_BOUNDARY[1]} is {boundary}, the abstract {outline}",
        top.bbox() != outline and f"layout extends to {top.bbox()}, the abstract is {outline}"])

    # Pins and labels
    problems = []
    labels = {}
    shapes = {}
    for name, number in GDS_LAYERS.items():
        index = layout.find_layer(number, GDS_TEXT)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault((name, shape.text_string), []).append(
                        kdb.Point(shape.text.trans.disp.x, shape.text.trans.disp.y))
        index = layout.find_layer(number, GDS_PIN)
        shapes[name] = kdb.Region(top.shapes(index)) if index is not None else kdb.Region()
    for name, pin in sorted(abstract["pins"].items()):
        for layer, x0, y0, x1, y1 in pin["boxes"]:
            if layer not in GDS_LAYERS:
                problems.append(f"{name} is on {layer}, which has no pin layer here")
                continue
            if not (kdb.Region(kdb.Box(x0, y0, x1, y1)) - shapes[layer]).is_empty():
                problems.append(f"{name} ({layer} {x0} {y0} {x1} {y1}) has no pin shape in the GDS")
        points = [point for layer in {box[0] for box in pin["boxes"]} for point in labels.get((layer, name), [])]
        if not any(kdb.Box(x0, y0, x1, y1).contains(point) for point in points for _, x0, y0, x1, y1 in pin["boxes"]):
            problems.append(f"{name} has no label on its pin in the GDS")
    checks.check("GDS pins and labels match the abstract", problems)

    # TopMetal2 holds the supply straps alone, so the abstract leaves it free
    straps = kdb.Region()
    for name in SUPPLY_PINS:
        for layer, x0, y0, x1, y1 in abstract["pins"].get(name, {"boxes": []})["boxes"]:
            if layer == SUPPLY_LAYER:
                straps.insert(kdb.Box(x0, y0, x1, y1))
    index = layout.find_layer(GDS_LAYERS[SUPPLY_LAYER], GDS_DRAWING)
    metal = kdb.Region(top.begin_shapes_rec(index)) if index is not None else kdb.Region()
    outside = metal - straps
    checks.check(f"GDS {SUPPLY_LAYER} lies within the supply pins", [
        metal.is_empty() and f"no {SUPPLY_LAYER} in the GDS",
        not outside.is_empty() and f"{outside.count()} {SUPPLY_LAYER} shapes outside the supply pins, "
                                   f"first at {outside.bbox()}"])


def check_sdc(checks, views):
    for mode in MODES:
        log(f"Reading the constraints of {mode}")
        sdc = os.path.join(views, f"tic_top_{mode}.sdc")
        model = os.path.join(views, "model", f"tic_top_{mode}.sdc")
        checks.check(f"tic_top_{mode}.sdc stands alone", sdc_alone_problems(sdc))
        mode_statements = statements(sdc)
        model_statements = statements(model)
        port_clocks, _, _ = clock_definitions(mode_statements)
        driven = [port for port in port_clocks.values() for statement in model_statements
                  if re.match(rf"set_driving_cell .*\[get_ports \{{{re.escape(port)}\}}\]$", statement)]
        checks.check(f"model/tic_top_{mode}.sdc has no driving cell on a clock port", [
            not port_clocks and "no clock on a port",
            driven and f"driving cell on {sorted(set(driven))}"])
        expected = expected_model(mode_statements)
        problems = []
        if expected != model_statements:
            missing = [statement for statement in expected if statement not in model_statements]
            added = [statement for statement in model_statements if statement not in expected]
            problems = [f"missing: {statement[:100]}" for statement in missing]
            problems += [f"added: {statement[:100]}" for statement in added]
            problems = problems or ["the statements are in another order"]
        checks.check(f"model/tic_top_{mode}.sdc is the mode's constraints as the timing views take them", problems)


def liberty_header(path):
    header = open(path).read(4000)
    name = re.search(r"^library \((\S+)\)", header, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", header)
    return name and name.group(1), voltage and float(voltage.group(1))


def spef_header(path):
    with open(path) as handle:
        header = "".join(handle.readline() for _ in range(40))
    design = re.search(r'^\*DESIGN "?([^"\s]+)', header, re.M)
    unit = re.search(r"^\*C_UNIT (\S+) PF", header, re.M)
    return design and design.group(1), unit and float(unit.group(1))


def check_timing(checks, views, work, threads, timeout, abstract):
    ports = abstract["ports"] if abstract else {}
    for corner, (_, _, voltage, scale) in CORNERS.items():
        problems = []
        for level in ("tic_top", "tic_channel"):
            design, unit = spef_header(os.path.join(views, f"{level}_{corner}.spef"))
            if design != level:
                problems.append(f"{level}_{corner}.spef names the design {design}")
            if unit is None or abs(unit - scale) > 1e-6:
                problems.append(f"{level}_{corner}.spef has a capacitance unit of {unit} pF, not {scale}")
        checks.check(f"parasitics of the {corner} corner carry its capacitance scale", problems)

    for mode in MODES:
        _, inner_clocks, _ = clock_definitions(statements(os.path.join(views, f"tic_top_{mode}.sdc")))
        model_statements = statements(os.path.join(views, "model", f"tic_top_{mode}.sdc"))
        port_clocks, _, _ = clock_definitions(model_statements)
        for corner, (_, _, voltage, _) in CORNERS.items():
            name = f"{mode}_{corner}"
            log(f"Reading the timing view and the constraints of {name} in sta")
            library = f"tic_top_{name}.lib"
            header_name, header_voltage = liberty_header(os.path.join(views, library))
            checks.check(f"{library} is the {corner} corner", [
                header_name != f"tic_top_{name}" and f"library name {header_name}",
                header_voltage != voltage and f"nominal voltage {header_voltage}, not {voltage}"])

            output, problems = run_tool(["sta", "-no_splash", "-threads", str(threads), "-exit"],
                                        sta_script(views, mode, corner), work, f"sta_{name}", timeout)
            checks.check(f"sta session {name}", problems)
            channels = parse_records(output, "CHANNEL")
            checks.check(f"netlist links in sta ({name})", [
                len(channels) != len(CHANNELS) and "the partitions were not looked up",
                *[f"{channel} is {kind}" for channel, kind in channels if kind != "tic_channel"]])

            view_lines = section(output, "VIEW_BEGIN", "VIEW_END")
            sdc_lines = section(output, "SDC_BEGIN", "SDC_END")
            checks.check(f"{library} reads without a warning", [
                view_lines is None and "the view was not read",
                *[line for line in view_lines or [] if re.search(r"warning|error", line, re.I)]])
            checks.check(f"tic_top_{mode}.sdc reads against {library} with every object found", [
                sdc_lines is None and "the constraints were not read",
                *[line for line in sdc_lines or [] if re.search(r"warning|error|not found", line, re.I)]])

            # Pins of the timing view against the netlist
            problems = []
            library_pins = {pin: (direction, clock == "1") for pin, direction, clock in parse_records(output, "LIBPIN")}
            for pin in sorted(set(ports) | set(library_pins)):
                if pin in SUPPLY_PINS and pin not in ports:
                    continue
                if pin not in library_pins:
                    problems.append(f"port {pin} of the netlist has no pin in the view")
                elif pin not in ports:
                    problems.append(f"pin {pin} of the view is no port of the netlist")
                elif library_pins[pin][0] != ports[pin].lower():
                    problems.append(f"{pin} is {ports[pin]} in the netlist and {library_pins[pin][0]} in the view")
            for port in port_clocks.values():
                if not library_pins.get(port, ("", False))[1]:
                    problems.append(f"the clock port {port} is no clock pin in the view")
            checks.check(f"{library} pins match the netlist ports", problems or [not ports and "no netlist ports"])

            # Arcs: every output and every input that the mode leaves free
            arcs = parse_records(output, "ARC")
            unread = {pin for pin, in parse_records(output, "UNREAD")}
            if unread:
                log(f"  inputs that drive nothing: {' '.join(sorted(unread))}")
            held = held_inputs(model_statements) | unread
            in_arcs = {pin for source, target, _ in arcs for pin in (source, target)}
            problems = [f"output {pin} has no arc" for pin, (direction, _) in sorted(library_pins.items())
                        if direction == "output" and pin not in {target for _, target, _ in arcs}]
            problems += [f"input {pin} has no arc" for pin, (direction, clock) in sorted(library_pins.items())
                         if direction == "input" and not clock and pin not in SUPPLY_PINS and pin not in held
                         and pin not in in_arcs]
            problems += [f"output {source} is related to itself" for source, target, _ in arcs
                         if source == target and library_pins.get(source, ("",))[0] == "output"]
            checks.check(f"{library} times every output and every free input", problems)

            # Parasitics and timing
            # A partition's output that the top leaves open has no net to annotate (STA-1655)
            annotation = parse_records(output, "ANNOTATION")
            spef_lines = section(output, "SPEF_BEGIN", "SPEF_END")
            open_ports = [line for line in spef_lines or [] if line.startswith("Warning 1655")]
            if open_ports:
                log(f"  {len(open_ports)} partition ports without a top net, such as {open_ports[0].split(', ')[-1]}")
            checks.check(f"parasitics annotate the netlist ({name})", [
                spef_lines is None and "the parasitics were not read",
                not annotation and "no annotation report",
                annotation and annotation[0][1] != "0" and f"{annotation[0][1]} drivers partially annotated",
                *[line for line in spef_lines or [] if re.search(r"warning|error", line, re.I)
                  and line not in open_ports]])
            clocks = parse_records(output, "CLOCKS")
            slack = parse_records(output, "SLACK")
            if clocks and slack:
                log(f"  clocks {' '.join(clocks[0])}, worst setup slack {slack[0][0]} ns, hold {slack[0][1]} ns"
                    f" (unannotated drivers {annotation[0][0] if annotation else '?'})")
            checks.check(f"tic_top_{mode}.sdc defines its clocks", [
                not clocks and "no clock after reading the constraints",
                *[f"the sample clock {clock} is missing" for clock in inner_clocks if clocks and clock not in clocks[0]]])


def held_inputs(sdc_statements):
    # Inputs that case analysis holds or a false path cuts, which need no arc
    held = set()
    for statement in sdc_statements:
        if statement.startswith("set_case_analysis ") or (
                statement.startswith("set_false_path -from ") and " -to " not in statement):
            held.update(re.findall(r"\[get_ports \{([^}]+)\}\]", statement))
    return held


def main():
    parser = argparse.ArgumentParser(description="Read the views of tic_top back")
    parser.add_argument("--views", default=os.path.join(ROOT, "build/views"))
    parser.add_argument("--work", help="folder for the sessions' scripts and logs (default: beside VIEWS)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    started = time.time()
    views = os.path.abspath(arguments.views)
    work = os.path.abspath(arguments.work or views + "_check")
    os.makedirs(work, exist_ok=True)
    log(f"Views in {views}, sessions in {work}")
    checks = Checks()

    # Every view
    expected = ["tic_top.gds", "tic_top.lef", "tic_top.v", "tic_channel.v"]
    expected += [f"{level}_{corner}.spef" for level in ("tic_top", "tic_channel") for corner in CORNERS]
    expected += [f"tic_top_{mode}.sdc" for mode in MODES] + [f"model/tic_top_{mode}.sdc" for mode in MODES]
    expected += [f"tic_top_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    missing = [name for name in expected if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0]
    checks.check(f"all {len(expected)} views present", [f"missing or empty: {name}" for name in missing])
    if missing:
        log(f"{checks.passed} passed, {len(checks.failed)} failed")
        return 1

    abstract = check_layout(checks, views, work, arguments.timeout)
    if abstract:
        check_gds(checks, views, abstract)
    check_sdc(checks, views)
    check_timing(checks, views, work, arguments.threads, arguments.timeout, abstract)

    log(f"Done in {time.time() - started:.0f} s")
    for name in checks.failed:
        log(f"  missed: {name}")
    print(f"check_views: {checks.passed} passed, {len(checks.failed)} failed", flush=True)
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
