# Deliberate fault for the equivalence check's own test: inverts the gate that feeds a stretch_req register.
# Usage: python3 tests/cases/invert_droop_gate.py NETLIST FAULTY_NETLIST
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

# Data input of the first stretch_req register of the droop unit
register = re.search(r"\\u_droop\.stretch_req\[0\]\S*\s*\((.*?)\);", text, re.S)
if not register:
    sys.exit(f"{source}: no u_droop.stretch_req[0] register")
data = re.search(r"\.D\(([^)]+)\)", register.group(1))
if not data:
    sys.exit(f"{source}: u_droop.stretch_req[0] has no D pin")
net = data.group(1).strip()

# The gate that drives it gets a new output net, and an inverter drives the old one
driver = re.search(r"\.Y\(" + re.escape(net) + r"\)", text)
if not driver:
    sys.exit(f"{source}: no gate output drives {net}")
faulty_net = "deliberate_fault_net"
text = text[:driver.start()] + f".Y({faulty_net})" + text[driver.end():]

declarations = text.index("\n wire ") + 1
text = text[:declarations] + f" wire {faulty_net};\n" + text[declarations:]
end = text.rindex("endmodule")
inverter = f" INVx1_ASAP7_75t_R deliberate_fault_inverter (.A({faulty_net}),\n    .Y({net}));\n"
text = text[:end] + inverter + text[end:]

with open(target, "w") as handle:
    handle.write(text)
print(f"inverted the driver of {net}, the D input of u_droop.stretch_req[0], into {target}")
