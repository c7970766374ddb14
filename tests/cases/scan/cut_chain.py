import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scan_shift"))
from netlist import Netlist  # noqa: E402
from scan_chains import OUTPUT_PINS, Tracer  # noqa: E402

good, broken, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])

netlist = Netlist(good)
netlist.connect(OUTPUT_PINS)
members, _, problem = Tracer(netlist).chain(chain)
if problem:
    sys.exit(f"chain {chain} of the good netlist: {problem}")

# The middle flop's scan input is tied low, which cuts the chain in two
victim = members[len(members) // 2]["name"]
text = open(good).read()
head = re.search(r"\n\s*\w+\s+\\?" + re.escape(victim) + r"\s*\(", text)
if head is None:
    sys.exit(f"no instance {victim}")
end = text.index(";", head.end())
statement = text[head.start():end]
cut, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", statement)
if count != 1:
    sys.exit(f"{victim} has {count} SI pins")
open(broken, "w").write(text[:head.start()] + cut + text[end:])
print(f"chain {chain}: scan input of {victim}, flop {len(members) // 2} of {len(members)}, tied low")
