import os
import re
import subprocess
import sys

import odb

work = os.environ["CHECK_WORK"]
os.makedirs(work, exist_ok=True)
kinds = ("lef", "liberty", "sdc", "spef")
views = {kind: os.environ.get(f"CHECK_{kind.upper()}", "").split() for kind in kinds}
netlist = os.environ["CHECK_NETLIST"]
libraries = os.environ["SLOW_LIB_FILES"].split()
misses = 0


def item(name, passed, figure):
    global misses
    if not passed:
        misses += 1
    print(f"{'ok' if passed else 'MISS':4}  {name:34} {figure}", flush=True)


def run(tool, name, script):
    path = f"{work}/{name}"
    with open(path, "w") as file:
        file.write(script)
    result = subprocess.run([tool, "-no_init", "-exit", path], capture_output=True, text=True, timeout=1800)
    with open(f"{path}.log", "w") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-2000:])
        raise SystemExit(f"check_views: {tool} stopped on {name} (exit {result.returncode})")
    return result.stdout.splitlines()


def messages(lines, tag):
    return [line.split(" ", 2)[2] for line in lines
            if line.startswith(f"MESSAGE {tag} ") and re.search(r"\b(Warning|Error)\b", line)]


def difference(found, expected):
    missing = sorted(set(expected.items()) - set(found.items()))
    extra = sorted(set(found.items()) - set(expected.items()))
    return missing, extra


def describe(missing, extra):
    if not missing and not extra:
        return "names and directions equal the netlist's"
    words = [f"missing {name} {direction}" for name, direction in missing[:4]]
    words += [f"extra {name} {direction}" for name, direction in extra[:4]]
    return f"{len(missing)} missing, {len(extra)} extra: " + ", ".join(words)


# NETLIST PORTS
timing_setup = "".join(f"read_liberty {file}\n" for file in libraries)
timing_setup += f"read_verilog {netlist}\nlink_design fxe\n"
capture = """
proc capture {tag script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} error]
    set text [sta::redirect_string_end]
    if {$failed} { append text "\\nError: $error" }
    foreach line [split $text "\\n"] { puts "MESSAGE $tag $line" }
}
"""
script = timing_setup + capture + """
foreach port [get_ports *] {
    puts "PORT [get_full_name $port] [get_property $port direction]"
}
"""
library_names = []
for index, path in enumerate(views["liberty"]):
    found = re.search(r"^\s*library\s*\(\s*\"?(\w+)", open(path).read(), flags=re.M)
    library_names.append(found[1] if found else "none")
lines = run("sta", "ports.tcl", script)

# Each model is read alone, as a top reads one mode's models: OpenSTA matches cells of one name across
# libraries and warns where the modes' arcs differ.
for index, path in enumerate(views["liberty"]):
    lines += run("sta", f"liberty{index}.tcl", capture + f"""
capture liberty{index} {{ read_liberty {path} }}
foreach pin [get_lib_pins -quiet {library_names[index]}/fxe/*] {{
    if {{[$pin is_bus]}} continue
    puts "LIBPIN {index} [get_name $pin] [get_property $pin direction]"
}}
""")
ports = {}
for line in lines:
    if line.startswith("PORT "):
        _, name, direction = line.split()
        ports[name] = direction
item("netlist ports", len(ports) > 0, f"{len(ports)} ports in {os.path.basename(netlist)}")

# LIBERTY
for index, path in enumerate(views["liberty"]):
    name = os.path.basename(path)
    found = messages(lines, f"liberty{index}")
    item(f"{name} reads", not found, " | ".join(found[:3]) or "no warning or error in OpenSTA")
    pins = {}
    for line in lines:
        if line.startswith(f"LIBPIN {index} "):
            _, _, pin, direction = line.split()
            pins[pin] = direction
    missing, extra = difference(pins, ports)
    item(f"{name} pins", not missing and not extra and pins, f"{len(pins)} pins, " + describe(missing, extra))
    text = open(path).read()
    supplies = re.findall(r'pg_pin\("(\w+)"\)\s*\{\s*voltage_name\s*:\s*\w+;\s*pg_type\s*:\s*(\w+);', text)
    item(f"{name} supply pins", sorted(supplies) == [("VDD", "primary_power"), ("VSS", "primary_ground")],
         ", ".join(f"{pin} {kind}" for pin, kind in supplies) or "no pg_pin")

# LEF
die = []
if views["lef"]:
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["CHECK_ODB"])
    block = database.getChip().getBlock()
    die = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if die[0] == die[-1]:
        die = die[:-1]
    units = block.getDbUnitsPerMicron()
    pin_layers = {bterm.getName(): sorted({box.getTechLayer().getName()
                                           for pin in bterm.getBPins() for box in pin.getBoxes()})
                  for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"}

probe = """
import odb
database = odb.dbDatabase.create()
odb.read_lef(database, "{tech}")
odb.read_lef(database, "{lef}")
master = database.findMaster("fxe")
print("UNITS", database.getTech().getDbUnitsPerMicron())
print("SIZE", master.getWidth(), master.getHeight())
for term in master.getMTerms():
    layers = {{box.getTechLayer().getName() for pin in term.getMPins() for box in pin.getGeometry()}}
    print("PIN", term.getName(), term.getIoType(), term.getSigType(), " ".join(sorted(layers)))
for box in master.getObstructions():
    print("OBS", box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
"""


def covered(rectangles, xs, ys):
    cells = set()
    for left, bottom, right, top in rectangles:
        for column in range(len(xs) - 1):
            for row in range(len(ys) - 1):
                inside_x = left <= xs[column] and xs[column + 1] <= right
                if inside_x and bottom <= ys[row] and ys[row + 1] <= top:
                    cells.add((column, row))
    return cells


def inside(polygon, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


for index, path in enumerate(views["lef"]):
    name = os.path.basename(path)
    script_path = f"{work}/lef{index}.py"
    with open(script_path, "w") as file:
        file.write(probe.format(tech=os.environ["TECH_LEF"], lef=path))
    result = subprocess.run(["openroad", "-python", "-no_init", "-exit", script_path],
                            capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    with open(f"{script_path}.log", "w") as file:
        file.write(output)
    found = [line for line in output.splitlines() if re.search(r"\[(ERROR|WARNING)|Traceback|Error", line)]
    item(f"{name} reads", result.returncode == 0 and "SIZE" in output and not found,
         " | ".join(found[:3]) or f"exit {result.returncode}, no warning or error in OpenROAD")
    if result.returncode != 0 or "SIZE" not in output:
        continue
    lines = output.splitlines()
    pins, layers, supplies, obstructions = {}, {}, {}, {}
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            if words[3] in ("POWER", "GROUND"):
                supplies[words[1]] = (words[3], words[4:])
            else:
                pins[words[1]] = words[2].lower()
                layers[words[1]] = words[4:]
        elif words[:1] == ["OBS"]:
            obstructions.setdefault(words[1], []).append(tuple(int(value) for value in words[2:]))
    missing, extra = difference(pins, ports)
    item(f"{name} pins", not missing and not extra and pins,
         f"{len(pins)} signal pins, " + describe(missing, extra))
    moved = sorted(pin for pin in layers if layers[pin] != pin_layers.get(pin))
    item(f"{name} pin layers", layers and not moved,
         f"{len(moved)} pins on other layers than in the database: {' '.join(moved[:4])}" if moved else
         "every signal pin on its layer in the database (" + ", ".join(
             f"{layer} {sum(found == [layer] for found in layers.values())}" for layer in ("M4", "M5")) + ")")
    item(f"{name} supply pins", supplies == {"VDD": ("POWER", ["M9"]), "VSS": ("GROUND", ["M9"])},
         ", ".join(f"{pin} {kind} on {' '.join(layers)}"
                   for pin, (kind, layers) in sorted(supplies.items())) or "none")

    # The outline is the obstruction of every signal layer, compared with the die cell by cell of a grid
    # made from both sets of corners.
    scale = int(next(line for line in lines if line.startswith("UNITS")).split()[1]) / units
    outline = [(round(x * scale), round(y * scale)) for x, y in die]
    size = tuple(int(value) for value in next(line for line in lines if line.startswith("SIZE")).split()[1:])
    box = (max(x for x, _ in outline), max(y for _, y in outline))
    wrong = []
    for layer in [f"M{number}" for number in range(1, 8)]:
        rectangles = obstructions.get(layer, [])
        xs = sorted({x for x, _ in outline} | {value for shape in rectangles for value in shape[0::2]})
        ys = sorted({y for _, y in outline} | {value for shape in rectangles for value in shape[1::2]})
        die_cells = {(column, row) for column in range(len(xs) - 1) for row in range(len(ys) - 1)
                     if inside(outline, (xs[column] + xs[column + 1]) / 2, (ys[row] + ys[row + 1]) / 2)}
        if covered(rectangles, xs, ys) != die_cells:
            wrong.append(layer)
    corners = " ".join(f"({x / scale / units:g} {y / scale / units:g})" for x, y in die)
    item(f"{name} outline", not wrong and size == box,
         f"obstructions of {', '.join(wrong)} differ from the die {corners}" if wrong else
         f"M1 to M7 obstructions equal the die {corners}, "
         f"size {size[0] / scale / units:g} x {size[1] / scale / units:g}")

# SDC
for index, path in enumerate(views["sdc"]):
    name = os.path.basename(path)
    text = open(path).read()
    helpers = re.findall(r"^\s*(?:source|.*at_mean_arrival|.*mean_clock_arrival).*$", text, flags=re.M)
    lines = run("sta", f"sdc{index}.tcl", timing_setup + capture + f"""
capture sdc {{ read_sdc {path} }}
set clocks {{}}
foreach clock [all_clocks] {{ lappend clocks [get_name $clock] }}
puts "CLOCKS [lsort $clocks]"
""")
    found = messages(lines, "sdc")
    clocks = next((line.split(" ", 1)[1] for line in lines if line.startswith("CLOCKS")), "")
    item(f"{name} reads", not found and not helpers and clocks == "cfg_clk clk",
         " | ".join((helpers + found)[:3]) or f"clocks {clocks}, no warning or error in OpenSTA, no helper")

# SPEF
for index, path in enumerate(views["spef"]):
    name = os.path.basename(path)
    lines = run("sta", f"spef{index}.tcl", timing_setup + capture + f"""
capture spef {{ read_spef {path} }}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated 0
set loaded {{}}
foreach line [split $report "\\n"] {{
    if {{![string match " *" $line]}} continue
    set driver [string trim $line]
    incr unannotated
    set object [expr {{[string match */* $driver] ? [get_pins -quiet $driver] : [get_ports -quiet $driver]}}]
    if {{$object eq ""}} {{
        lappend loaded "$driver (not found)"
        continue
    }}
    # A port's net carries its name, and get_nets takes no port as an object
    if {{[string match */* $driver]}} {{
        set net [get_nets -quiet -of_objects $object]
    }} else {{
        set net [get_nets -quiet $driver]
    }}
    if {{$net eq ""}} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \\
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {{[llength $loads]}} {{ lappend loaded $driver }}
}}
puts "UNANNOTATED $unannotated [llength $loaded] [lrange $loaded 0 3]"
""")
    found = messages(lines, "spef")
    unannotated = next((line.split() for line in lines if line.startswith("UNANNOTATED")), None)
    passed = not found and unannotated is not None and unannotated[2] == "0"
    parts = found[:2] or ["every net named exists"]
    parts.append("no count of unannotated drivers" if unannotated is None else
                 f"{unannotated[1]} drivers without parasitics, "
                 f"{unannotated[2]} of them with loads {' '.join(unannotated[3:])}")
    figure = " | ".join(parts)
    item(f"{name} nets", passed, figure)

print(f"check_views: {misses} misses")
sys.exit(1 if misses else 0)
