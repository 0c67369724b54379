import re

HEADER = re.compile(r"chain (\d+) (\S+) (\d+)")


def read_chains(path):
    """Return ({chain: (clock, [instance])}, [problem]) from the chain order file."""
    chains = {}
    problems = []
    current = None
    wanted = 0
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.rstrip("\n")
            if wanted:
                if not text or text != text.strip() or " " in text:
                    problems.append(f"{path}:{number}: not an instance name: {text!r}")
                    continue
                # The layout database escapes brackets in names; the netlist does not.
                chains[current][1].append(text.replace("\\", ""))
                wanted -= 1
                continue
            match = HEADER.fullmatch(text)
            if not match:
                problems.append(f"{path}:{number}: not a chain header: {text!r}")
                continue
            current = int(match.group(1))
            wanted = int(match.group(3))
            if current in chains:
                problems.append(f"{path}:{number}: chain {current} listed twice")
            chains[current] = (match.group(2), [])
            if wanted == 0:
                problems.append(f"chain {current} lists no flops")
    if wanted:
        problems.append(f"{path}: chain {current} ends {wanted} names short")
    return chains, problems
