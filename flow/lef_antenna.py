import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines(keepends=True)
added = 0
with open(target, "w") as out:
    for line in lines:
        out.write(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.write(f"{indent}ANTENNAGATEAREA 0.06 ;\n")
            added += 1
if added == 0:
    sys.exit(f"{source}: no input pin found")
print(f"{target}: gate area on {added} input pins")
