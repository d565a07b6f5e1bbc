# Deliberate fault for the scan shift check's own test: one scan flop in the middle of a chain has its scan enable tied low.
# Usage: python3 tests/cases/scan_enable_tied.py NETLIST FAULTY_NETLIST (prints the chain that the flop sits on)
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

# Scan flops with their scan input, in netlist order
flops = []
for match in re.finditer(r"\n\s*SDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
    scan_input = re.search(r"\.SI\(([^)]+)\)", match.group(2))
    if scan_input:
        flops.append((match, scan_input.group(1).strip()))
if not flops:
    sys.exit(f"{source}: no scan flop")

# The chain of a flop, found by walking its scan inputs back to a scan_in port through flops and single-input cells
drivers = {}
for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\S+)\s*\(((?:[^;])*?)\);", text):
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", match.group(3)))
    for pin in ("QN", "Q", "Y"):
        if pin in pins:
            drivers[pins[pin]] = pins

def chain_of(net):
    depth = 0
    while depth < 100000:
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            return int(port.group(1)), depth
        pins = drivers.get(net)
        if pins is None:
            return None, depth
        net = pins.get("SI") or pins.get("D") or pins.get("A")
        depth += 1
    return None, depth

# A flop at least a hundred positions into its chain, so that the miss is not at the head
for match, scan_input in flops:
    chain, depth = chain_of(scan_input)
    if chain is not None and depth >= 100:
        break
else:
    sys.exit(f"{source}: no scan flop a hundred positions into a chain")

cell = match.group(0)
faulty = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", cell, count=1)
if faulty == cell:
    sys.exit(f"{source}: {match.group(1)} has no SE pin")
text = text[:match.start()] + faulty + text[match.end():]
with open(target, "w") as handle:
    handle.write(text)
print(f"scan enable tied low on {match.group(1).lstrip(chr(92))}, {depth} cells after its scan_in")
print(f"chain {chain}")
