#!/usr/bin/env python3
"""Rounds of the spare ECO until no other net's wires move"""

# A spare's pins can lie under another net's wires, and the router then moves
# that net to reach them. Each round maps the fix, routes it and compares the
# wiring with the start. Where a net outside the changed ones moved, the spares
# of this round that stand under its moved wires are avoided in the next. The
# round that holds every other net's wires is the result.

import argparse
import subprocess
import sys


def run(command):
    print(f"spare ECO rounds: {command}", flush=True)
    return subprocess.run(command, shell=True).returncode


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="the stage's folder, with avoid.txt, spares_used.tsv and moved.tsv")
    parser.add_argument("--plan", required=True, help="command that maps the fix, reading FOLDER/avoid.txt")
    parser.add_argument("--route", required=True, help="command that edits and routes the layout")
    parser.add_argument("--compare", required=True, help="command that compares the wiring, writing FOLDER/moved.tsv")
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--reach", type=float, default=0.5, help="um around a moved wire within which a spare is avoided")
    args = parser.parse_args()

    avoid_path = f"{args.folder}/avoid.txt"
    open(avoid_path, "w").close()
    avoided = []
    for number in range(1, args.rounds + 1):
        print(f"spare ECO rounds: round {number}, {len(avoided)} spares avoided", flush=True)
        if run(args.plan) != 0 or run(args.route) != 0:
            print("spare ECO rounds: the mapping or the route failed", flush=True)
            return 1
        if run(args.compare) == 0:
            print(f"spare ECO rounds: round {number} holds every other net's wires", flush=True)
            return 0
        with open(f"{args.folder}/moved.tsv") as handle:
            boxes = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
        if not boxes:
            print("spare ECO rounds: the comparison failed without a moved wire", flush=True)
            return 1
        used = read_table(f"{args.folder}/spares_used.tsv")
        new = []
        for net, *corners in boxes:
            x0, y0, x1, y1 = (float(value) for value in corners)
            near = sorted((max(x0 - float(row["x_um"]), float(row["x_um"]) - x1, 0)
                           + max(y0 - float(row["y_um"]), float(row["y_um"]) - y1, 0), row["spare"])
                          for row in used)
            chosen = [spare for distance, spare in near if distance <= args.reach] or [near[0][1]]
            for spare in chosen:
                if spare not in avoided and spare not in new:
                    new.append(spare)
                    print(f"spare ECO rounds: {net} moved at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um; "
                          f"avoiding {spare}", flush=True)
        if not new:
            print("spare ECO rounds: no new spare to avoid", flush=True)
            return 1
        avoided.extend(new)
        with open(avoid_path, "w") as handle:
            handle.write("".join(f"{spare}\n" for spare in avoided))
    print(f"spare ECO rounds: other nets still move after {args.rounds} rounds", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
