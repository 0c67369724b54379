import re
import sys

source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
ports = sys.argv[4:]
text = open(source).read()
start = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
if not start:
    sys.exit(f"{source}: no module {top}")
header_end = text.index(");", start.end())
header = text[start.end():header_end]
for port in ports:
    header, count = re.subn(rf"(,\s*)?\b{re.escape(port)}\b(\s*,)?", lambda m: "," if m.group(1) and m.group(2) else "", header)
    if count != 1:
        sys.exit(f"{source}: port {port} found {count} times in the header of {top}")
# The ports leave the header and their declarations become wires, so the reference without them
# still compares with this netlist.
body_end = text.index("endmodule", header_end)
body = text[header_end:body_end]
for port in ports:
    body, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", rf"wire\1{port};", body)
    if count != 1:
        sys.exit(f"{source}: declaration of {port} found {count} times")
open(target, "w").write(text[:start.end()] + header + body + text[body_end:])
