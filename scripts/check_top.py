import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

work = os.environ["TOP_WORK"]
os.makedirs(work, exist_ok=True)
top_netlist = os.environ["TOP_NETLIST"]
block_netlist = os.environ["TOP_BLOCK_NETLIST"]
spef_folder = os.environ["TOP_SPEF_FOLDER"]
model_folder = os.environ["TOP_MODEL_FOLDER"]
sdc_folder = os.environ["TOP_SDC_FOLDER"]
modes = os.environ.get("TOP_MODES", "func").split()
corners = os.environ.get("TOP_CORNERS", "SS FF").split()
tolerance = {corner: float(value) for corner, value in
             (entry.split(":") for entry in os.environ["TOP_TOLERANCE"].split())}
libraries = {"SS": os.environ["SLOW_LIB_FILES"].split(), "FF": os.environ["FAST_LIB_FILES"].split()}
instance = "u_fxe"
misses = 0


def item(name, passed, figure):
    global misses
    if not passed:
        misses += 1
    print(f"{'ok' if passed else 'MISS':4}  {name:34} {figure}", flush=True)


# BLOCK PORTS
# Ports without any timing path are those the block leaves unread or ties off, which its netlist shows
text = open(block_netlist).read()
header = re.search(r"^module fxe\b.*?;(.*?)^\s*(?:wire|[A-Za-z]\w*_ASAP7|fake)", text, flags=re.M | re.S)
ports = {}
for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", header[1], flags=re.M):
    for name in names.replace(" ", "").split(","):
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
clocks = ("clk", "cfg_clk")
body = text[header.end():]
read_nets = {net.strip() for net in re.findall(r"\.\w+\(([^()]*)\)", body)}
read_nets |= {net.strip() for net in re.findall(r"^\s*assign\s+\S+\s*=\s*([^;]+);", body, flags=re.M)}
tied = ports.keys() & set(re.findall(r"^\s*TIE(?:HI|LO)x\w+\s+\S+\s*\(\s*\.[HL]\(([^()]+)\)\s*\)", body, flags=re.M))
unread = {port for port, direction in ports.items() if direction == "input" and port not in read_nets}
item("block ports", len(ports) > 0 and all(clock in ports for clock in clocks),
     f"{sum(d == 'input' for d in ports.values())} inputs, {sum(d == 'output' for d in ports.values())} outputs, "
     f"{len(unread)} inputs unread, {len(tied)} outputs tied off")

# PARASITICS
# OpenSTA keys a net's parasitics on the top net it joins, so read_spef -path leaves out the block's port
# nets. Each top net is written here as its register pins joined by 10 um of wire at the kit's signal RC,
# to the model's pin or, in flat timing, to the block's own port net, which the block's SPEF then leaves out.
wire_resistance = 10 * 32.3
wire_capacitance = 10 * 0.173e-3
top_pins = {}
for cell, name, connections in re.findall(r"^\s*(\w+)\s+(\w+)\s*\((.*?)\);", open(top_netlist).read(), flags=re.M | re.S):
    if cell == "fxe":
        continue
    for pin, net in re.findall(r"\.(\w+)\(([^()]+)\)", connections):
        top_pins.setdefault(net.strip(), []).append((f"{name}:{pin}", "O" if pin in ("QN", "Y") else "I"))


def port_nets(path, inner):
    names, nets = {}, {}
    with open(path) as file, open(inner, "w") as copy:
        section = None
        for line in file:
            if not line.startswith("*D_NET") and section != "net":
                copy.write(line)
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                section = "net"
                net = [line]
                current = names.get(words[1], words[1])
                continue
            if section == "names":
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
                elif line.startswith("*") and not line.startswith("*PORTS"):
                    section = None
                elif line.startswith("*PORTS"):
                    section = None
            elif section == "net":
                net.append(line)
                if line.startswith("*END"):
                    if current in ports:
                        nets[current] = net
                    else:
                        copy.writelines(net)
                    section = None
    return names, nets


def stitch(corner):
    names, nets = port_nets(f"{spef_folder}/fxe_{corner}.spef", f"{work}/fxe_{corner}_inner.spef")
    header = ('*SPEF "ieee 1481-1999"\n*DESIGN "fxe_top"\n*DATE ""\n*VENDOR ""\n*PROGRAM "check_top"\n'
              '*VERSION ""\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n'
              "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n")
    written = {"model": [header], "flat": [header]}
    for port, direction in ports.items():
        pins = top_pins.get(port, [])
        top = [pin for pin in pins if pin[1] == "I"]
        driver = [pin for pin in pins if pin[1] == "O"] or ([(port, "I")] if port in clocks else [])
        for kind in ("model", "flat"):
            junction = f"{port}:900000"
            connections, capacitors, resistors = [], [], []
            if direction == "input":
                connections.append(f"*{'P' if port in clocks else 'I'} {driver[0][0]} {'I' if port in clocks else 'O'}")
                center = driver[0][0]
            else:
                center = junction
            branches = top + ([] if direction == "output" else [(junction, "I")])
            for index, (pin, _) in enumerate(branches):
                node = pin
                if pin != junction:
                    connections.append(f"*I {pin} I")
                middle = f"{port}:{900001 + index}"
                resistors += [(center, middle, wire_resistance / 2), (middle, node, wire_resistance / 2)]
                capacitors += [(middle, wire_capacitance)]
            if kind == "model":
                model_pin = f"{instance}:{port}"
                connections.append(f"*I {model_pin} {'O' if direction == 'output' else 'I'}")
                resistors.append((junction, model_pin, 0.001))
            elif port in nets:
                local = {}

                def rename(node):
                    if node in local:
                        return local[node]
                    base, _, pin = node.partition(":")
                    base = names.get(base, base)
                    if base == port and not pin:
                        result = junction
                    elif base == port:
                        result = f"{port}:{pin}"
                    elif pin and not pin.isdigit():
                        result = f"{instance}/{base}:{pin}"
                    else:
                        result = None
                    local[node] = result
                    return result

                members = {line.split()[1] for line in nets[port] if line.startswith(("*I ", "*P "))}
                members |= {node for line in nets[port] for node in line.split()[1:3]
                            if names.get(node.partition(":")[0], node.partition(":")[0]) == port}
                section = None
                for line in nets[port][1:]:
                    words = line.split()
                    if words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                        section = words[0]
                        continue
                    if section == "*CONN" and words[0] == "*I":
                        connections.append(f"*I {rename(words[1])} {words[2]} {' '.join(words[3:])}".rstrip())
                    elif section == "*CAP" and len(words) == 3:
                        capacitors.append((rename(words[1]), float(words[2])))
                    elif section == "*CAP" and len(words) == 4:
                        # Coupling to other nets is grounded, as read_spef does by default
                        own = [node for node in words[1:3] if node in members]
                        capacitors.append((rename(own[0]), float(words[3])))
                    elif section == "*RES":
                        resistors.append((rename(words[1]), rename(words[2]), float(words[3])))
            total = sum(value for _, value in capacitors)
            lines = [f"*D_NET {port} {total:.6g}", "*CONN", *connections, "*CAP"]
            lines += [f"{index + 1} {node} {value:.6g}" for index, (node, value) in enumerate(capacitors)]
            lines.append("*RES")
            lines += [f"{index + 1} {first} {second} {value:.6g}" for index, (first, second, value) in enumerate(resistors)]
            lines.append("*END\n")
            written[kind].append("\n".join(lines) + "\n")
    paths = {}
    for kind, parts in written.items():
        paths[kind] = f"{work}/top_{corner}_{kind}.spef"
        with open(paths[kind], "w") as file:
            file.writelines(parts)
    return paths


# TIMING
query = """
proc worst {paths} {
    set slack ""
    set start ""
    foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
            set start [get_full_name [get_property $path startpoint]]
        }
    }
    return [expr {$slack eq "" ? "none -" : [format "%%.3f %%s" $slack $start]}]
}
set inputs {%(inputs)s}
set outputs {%(outputs)s}
foreach port $inputs {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $port] -filter "direction == output"]]
    set register [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $driver]/A]] \
        -filter "direction == output"]]
    set pin [get_pins %(instance)s/$port]
    foreach {check delay} {setup max hold min} {
        if {%(flat)s} {
            set paths [find_timing_paths -from $register -through $pin -path_delay $delay -group_path_count 1]
        } else {
            set paths [find_timing_paths -from $register -to $pin -path_delay $delay -group_path_count 1]
        }
        puts "ROW $port $check [worst $paths]"
    }
    if {%(flat)s} {
        set free [find_timing_paths -from $register -through $pin -unconstrained -group_path_count 1]
        puts "REACH $port [llength $free]"
    }
}
foreach port $outputs {
    set load [get_pins -of_objects [get_nets $port] -filter "direction == input && is_hierarchical == 0"]
    foreach {check delay} {setup max hold min} {
        puts "ROW $port $check [worst [find_timing_paths -to $load -path_delay $delay -group_path_count 1]]"
    }
    puts "LOGIC $port [sta::pin_sim_logic_value $load]"
    if {%(flat)s} {
        puts "REACH $port [llength [find_timing_paths -to $load -unconstrained -group_path_count 1]]"
    }
}
"""


def script(mode, corner, flat):
    inputs = " ".join("{" + port + "}" for port, d in ports.items() if d == "input" and port not in clocks)
    outputs = " ".join("{" + port + "}" for port, d in ports.items() if d == "output")
    lines = [f"read_liberty {path}" for path in libraries[corner]]
    if flat:
        lines += [f"read_verilog {block_netlist}", f"read_verilog {top_netlist}", "link_design fxe_top",
                  f"read_spef -path {instance} {work}/fxe_{corner}_inner.spef",
                  f"read_spef {work}/top_{corner}_flat.spef"]
    else:
        name = f"fxe_{corner}" if mode == "func" else f"fxe_{mode}_{corner}"
        lines += [f"read_liberty {model_folder}/{name}.lib", f"read_liberty -min {model_folder}/{name}_min.lib",
                  f"read_verilog {top_netlist}", "link_design fxe_top", f"read_spef {work}/top_{corner}_model.spef"]
    lines.append(f"read_sdc {sdc_folder}/fxe_top_{mode}.sdc")
    if not flat:
        # The model's arcs carry the block's derates, so the block's own instance gets none
        lines += [f"set_timing_derate -early -cell_delay 1.0 [get_cells {instance}]",
                  f"set_timing_derate -late -cell_delay 1.0 [get_cells {instance}]"]
    lines.append("report_parasitic_annotation")
    return "\n".join(lines) + query % {"inputs": inputs, "outputs": outputs, "instance": instance,
                                       "flat": 1 if flat else 0}


def run(mode, corner, flat):
    name = f"{mode}_{corner}_{'flat' if flat else 'model'}"
    path = f"{work}/{name}.tcl"
    with open(path, "w") as file:
        file.write(script(mode, corner, flat))
    result = subprocess.run(["sta", "-no_init", "-exit", path], capture_output=True, text=True, timeout=3600)
    output = result.stdout + result.stderr
    with open(f"{path}.log", "w") as file:
        file.write(output)
    rows = {}
    problems = [] if result.returncode == 0 else [f"exit {result.returncode}"]
    for line in output.splitlines():
        if line.startswith(("REACH ", "LOGIC ")):
            words = line.split()
            rows[(words[1], words[0].lower())] = words[2] if len(words) == 3 else None
        elif line.startswith("ROW "):
            words = line.split()
            if len(words) != 5 or (words[3] != "none" and not re.fullmatch(r"-?\d+\.\d+", words[3])):
                problems.append(f"unparsed: {line}")
                continue
            rows[(words[1], words[2])] = None if words[3] == "none" else float(words[3])
        elif re.search(r"^(Error|\[ERROR)", line):
            problems.append(line)
    return name, rows, problems


for corner in corners:
    stitch(corner)
jobs = [(mode, corner, flat) for mode in modes for corner in corners for flat in (False, True)]
with ThreadPoolExecutor(max_workers=int(os.environ.get("TOP_JOBS", "4"))) as pool:
    results = {job: result for job, result in zip(jobs, pool.map(lambda job: run(*job), jobs))}

# COMPARISON
# Shift holds the scan flops' SE pins rather than the ports, so scan_en and scan_mode are held in func only
held = {"func": {"scan_en", "scan_mode"}, "shift": set()}
resets = {"rst_n", "cfg_rst_n"}
with open(f"{work}/differences.txt", "w") as table:
    table.write("mode corner port check model flat difference\n")
    for mode in modes:
        for corner in corners:
            model_name, model, model_problems = results[(mode, corner, False)]
            flat_name, flat, flat_problems = results[(mode, corner, True)]
            problems = model_problems + flat_problems
            item(f"{mode} {corner} timing runs", not problems,
                 " | ".join(problems[:3]) or f"{model_name} and {flat_name} read without error")
            worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
            unmatched = []
            pathless = 0
            for port, direction in ports.items():
                if port in clocks:
                    continue
                for check in ("setup", "hold"):
                    key = (port, check)
                    if key not in model or key not in flat:
                        unmatched.append(f"{port} {check} not reported")
                        continue
                    if model[key] is None and flat[key] is None:
                        # In flat timing, an input whose every load lies behind the mode's constants has no
                        # path at all, and an output that the mode holds reaches its register as a constant
                        constant = (flat.get((port, "reach")) == "0" if direction == "input"
                                    else flat.get((port, "logic")) in ("0", "1"))
                        reason = (port in unread or port in tied or port in held[mode] or constant
                                  or (check == "hold" and port in resets))
                        if reason:
                            pathless += 1
                        else:
                            unmatched.append(f"{port} {check} without a path")
                        continue
                    if model[key] is None or flat[key] is None:
                        unmatched.append(f"{port} {check} path in {'flat' if model[key] is None else 'model'} only")
                        continue
                    difference = model[key] - flat[key]
                    table.write(f"{mode} {corner} {port} {check} {model[key]:.3f} {flat[key]:.3f} {difference:.3f}\n")
                    if abs(difference) > abs(worst[check][0]):
                        worst[check] = (difference, port)
            item(f"{mode} {corner} rows", not unmatched,
                 "; ".join(unmatched[:4]) + (f" and {len(unmatched) - 4} more" if len(unmatched) > 4 else "")
                 if unmatched else f"every port matched, {pathless} rows without a path in either (unread, tied, "
                                   f"held by the mode or reset hold)")
            largest = max(abs(worst["setup"][0]), abs(worst["hold"][0]))
            compared = sum(1 for port in ports for check in ("setup", "hold")
                           if model.get((port, check)) is not None and flat.get((port, check)) is not None)
            item(f"{mode} {corner} model against flat", compared > 0 and largest <= tolerance[corner],
                 f"worst setup {worst['setup'][0]:+.1f} ps at {worst['setup'][1]}, hold {worst['hold'][0]:+.1f} ps "
                 f"at {worst['hold'][1]}, {compared} rows, tolerance {tolerance[corner]:g} ps")

print(f"check_top: {misses} misses")
sys.exit(1 if misses else 0)
