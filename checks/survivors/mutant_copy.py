#!/usr/bin/env python3
import argparse
import shutil
from pathlib import Path

from survivors import LOST_REQUEST_RESET, Mutation


# MUTANTS
# Mutant 108 of the base inverts the case item S_DATA for band_cylinder alone. Its load
# moves out of the case into a process of its own that loads in every state but S_DATA.
# The first edit only holds the case item to its line. The later revisions' tsg_xlate
# has one more line above it.
BAND_CYLINDER_LOAD = ("always @(posedge work_clk) if ((state != S_DATA) & (search == FIND_BAND) & fits) "
                      "band_cylinder <= zone_read_data[51:32];\n\n  // SEARCH RESULTS")


def band_cylinder(shift):
    return Mutation(108, "tsg_xlate.v", 363 + shift, "S_DATA: begin", "S_DATA: begin",
                    more=[(375 + shift, "band_cylinder <= zone_read_data[51:32];", ""),
                          (339 + shift, "// SEARCH RESULTS", BAND_CYLINDER_LOAD)])


# Two copies that break the register port's reset rules for the bench's reset sweep, outside the
# sign-off's mutants. The first starts a request that the port holds while it sees the core in
# reset, so that it ends with ABORT when the core leaves reset. The second answers ABORT with ones.
WAIT_ABORT = Mutation("wait-abort", "tsg_regport.v", 72, "& core_ready &", "& (core_ready | ~core_rst_n) &")
ABORT_DATA = Mutation("abort-data", "tsg_regport.v", 123, "reply <= 32'd0;", "reply <= 32'hffff_ffff;")


MUTANTS = {
    "port-request": {"base": LOST_REQUEST_RESET, "drop": LOST_REQUEST_RESET,
                     "metal": LOST_REQUEST_RESET, "fast": LOST_REQUEST_RESET},
    "band-cylinder": {"base": band_cylinder(0), "drop": band_cylinder(1),
                      "metal": band_cylinder(1), "fast": band_cylinder(1)},
    "wait-abort": {"base": WAIT_ABORT, "drop": WAIT_ABORT, "metal": WAIT_ABORT, "fast": WAIT_ABORT},
    "abort-data": {"base": ABORT_DATA, "drop": ABORT_DATA, "metal": ABORT_DATA, "fast": ABORT_DATA},
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", required=True, choices=list(MUTANTS))
    parser.add_argument("--rev", required=True, choices=["base", "drop", "metal", "fast"])
    parser.add_argument("--out", required=True, help="folder for the copy")
    parser.add_argument("files", nargs="+", help="the revision's RTL files")
    arguments = parser.parse_args()
    mutation = MUTANTS[arguments.mutant][arguments.rev]

    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    targets = [Path(name) for name in arguments.files if Path(name).name == mutation.path]
    if len(targets) != 1:
        raise SystemExit(f"the files name {mutation.path} {len(targets)} times")
    for name in arguments.files:
        source = Path(name)
        text = source.read_text()
        if source == targets[0]:
            text = mutation.apply(text, str(source))
        (out / source.name).write_text(text)
    print(f"mutant {mutation.number} at {targets[0]}:{mutation.line} written to {out}")


if __name__ == "__main__":
    main()
