"""Write a copy of a timing view whose setup checks are 3 ps too small.

Every value of every setup_rising table is lowered by 3 ps, so the view
promises 3 ps more setup margin at each input than the design has. The view
check must refuse the copy for its optimism.

Usage: shift_setup.py VIEW.lib OUT.lib
"""
import re
import sys

SHIFT_PS = 3.0


def shift_values(line):
    """Lower every number inside the values(...) of one line."""
    head, _, rest = line.partition("values(")
    body, _, tail = rest.rpartition(")")

    def lower(match):
        return "%.5f" % (float(match.group(0)) - SHIFT_PS)

    return head + "values(" + re.sub(r"-?\d+(\.\d+)?([eE][-+]?\d+)?", lower, body) + ")" + tail


def main(source, target):
    lines = open(source).read().split("\n")
    out = []
    block = None
    depth = 0
    shifted = 0
    for line in lines:
        if block is None:
            if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                block = [line]
                depth = 1
            else:
                out.append(line)
            continue
        block.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            setup = any(re.match(r"\s*timing_type\s*:\s*setup_rising\s*;", text) for text in block)
            for text in block:
                if setup and "values(" in text:
                    text = shift_values(text)
                    shifted += 1
                out.append(text)
            block = None
    if block is not None or not shifted:
        sys.exit("shift_setup: %s ends inside a timing group or has no setup table" % source)
    open(target, "w").write("\n".join(out))
    print("shift_setup: lowered %d setup tables by %.1f ps into %s" % (shifted, SHIFT_PS, target))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
