# Deliberate fault for the gating table check's own test: the rg_refit enable register loads 1 whatever the
# meter and refit settings, as a region left clocked would. The design behaves the same at its ports.
# Usage: python3 tests/cases/stuck_refit_enable.py CLOCK_CTRL_RTL FAULTY_RTL
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

pattern = r"(en_refit\s*<=\s*)core_rst\s*\|\s*\(refit_on\s*&\s*meter_on\)"
text, count = re.subn(pattern, r"\g<1>1'b1", text)
if count != 1:
    sys.exit(f"{source}: expected one rg_refit enable assignment, found {count}")

with open(target, "w") as handle:
    handle.write(text)
print(f"rg_refit enable stuck on in {target}")
