# Top ports for the reset X check

# Reads the ports of the top module of a netlist and writes the testbench's
# include file: idle input drivers, output wires, the instance, the list of
# control outputs and their links. Ready inputs idle at 1 and every
# other input at 0. Every one-bit output counts as a control output, and so
# does every bit of a credit bus (one credit bit for each link); other wider
# outputs are data, which are only reported. An output named lnkN_* belongs
# to link N's clock.
import re
import sys

netlist, module, include, driven = sys.argv[1:5]
driven = set(driven.split())

text = open(netlist).read()
match = re.search(r"^module\s+%s\s*\((.*?)^endmodule" % re.escape(module), text, re.S | re.M)
if not match:
    sys.exit(f"xcheck ports: no module {module} in {netlist}")
ports = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", match.group(1), re.M)
if not ports:
    sys.exit(f"xcheck ports: no ports parsed in {module}")

lines = [f"// Written by scripts/xcheck_ports.py from {netlist}", ""]
controls = []
data = []
for direction, high, low, name in ports:
    width = int(high) - int(low) + 1 if high else 1
    vector = f"[{high}:{low}] " if high else ""
    if direction == "inout":
        sys.exit(f"xcheck ports: inout port {name} has no idle value")
    if direction == "input":
        if name in driven:
            continue
        idle = "'1" if name.endswith("ready") else "'0"
        lines.append(f"logic {vector}{name} = {idle};")
    else:
        lines.append(f"wire {vector}{name};")
        if width == 1:
            controls.append(name)
        elif name.endswith("_credit"):
            controls += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        else:
            data.append((name, width))

missing = driven - {name for _, _, _, name in ports}
if missing:
    sys.exit(f"xcheck ports: {module} has no port {' '.join(sorted(missing))}")
if not controls:
    sys.exit(f"xcheck ports: {module} has no one-bit output")

# Instance
connections = ",\n".join(f"  .{name} ({name})" for _, _, _, name in ports)
lines += ["", f"{module} dut (", connections, ");", ""]

# Control outputs, first in the list at bit 0
lines.append(f"localparam int Controls = {len(controls)};")
lines.append(f"wire [Controls-1:0] controls = {{{', '.join(reversed(controls))}}};")
lines.append("function automatic string control_name(int index);")
lines.append("  case (index)")
lines += [f"    {index}: return \"{name}\";" for index, name in enumerate(controls)]
lines.append("    default: return \"?\";")
lines.append("  endcase")
lines.append("endfunction")
lines.append("function automatic int control_link(int index);")
lines.append("  case (index)")
for index, name in enumerate(controls):
    link = re.match(r"lnk(\d)_", name)
    if link:
        lines.append(f"    {index}: return {link.group(1)};")
lines.append("    default: return -1;")
lines.append("  endcase")
lines.append("endfunction")

# Data outputs
lines.append("task automatic report_data();")
for name, width in data:
    lines.append(f"  report_unknown(\"{name}\", {width}, {name});")
lines.append("endtask")

with open(include, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print(f"xcheck ports: {len(controls)} control outputs, {len(data)} data outputs of {module}")
print("xcheck ports: control outputs " + " ".join(controls))
