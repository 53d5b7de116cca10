"""The same DEF with the paths of every routed net in a random order (seeded).

Experiment of runs/rv3_extraction.rst: the shapes stay as they are; only the order of the ROUTED
and NEW statements of each net changes. It reads the DEF that the flow writes, one path a line.

Usage: python3 shuffle_paths.py IN.def OUT.def SEED
"""

import random
import sys


def main():
    source, target, seed = sys.argv[1], sys.argv[2], int(sys.argv[3])
    draw = random.Random(seed)
    in_nets = False
    head = []
    paths = []
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            text = line.strip()
            if not in_nets:
                out.write(line)
                in_nets = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                in_nets = False
                out.write(line)
            elif text.startswith("+ ROUTED ") or text.startswith("NEW "):
                body = text[len("+ ROUTED "):] if text.startswith("+ ROUTED ") else text[len("NEW "):]
                last = body.endswith(";")
                paths.append(body[:-1].rstrip() if last else body)
                if last:
                    draw.shuffle(paths)
                    statements = ["      + ROUTED " + paths[0]] + ["      NEW " + path for path in paths[1:]]
                    out.write("".join(head))
                    out.write("\n".join(statements) + " ;\n")
                    head = []
                    paths = []
            elif text.startswith("- ") or head:
                # The net's name, pins and properties, up to its routes or its end
                head.append(line)
                if text.endswith(";"):
                    out.write("".join(head))
                    head = []
            else:
                raise SystemExit("line not understood: " + text[:80])
    return 0


if __name__ == "__main__":
    sys.exit(main())
