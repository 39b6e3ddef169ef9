import argparse
import pathlib
import re
import sys

# Icarus 13 has no "inside" operator. "x inside {a, b}" is rewritten as
# "(x == a || x == b)", which gives the same result for every value of x,
# unknown bits included, because the set holds constants without wildcards.
INSIDE = re.compile(r"\b([A-Za-z_][\w.\[\]:]*)\s+inside\s*\{([^{}]*)\}")


# Icarus also refuses a conditional expression of enum constants assigned to
# an enum variable. The right-hand side gets a cast to the variable's own type.
ENUM_TYPE = re.compile(r"typedef\s+enum\b[^{]*\{[^}]*\}\s*(\w+)\s*;")
CONDITIONAL = r"((?:^\s*|\)\s*))(%s)(\s*<=\s*)([^;]*\?[^;]*);"

# The same holds for a task whose one argument is of an enum type.
ENUM_TASK = r"task\s+automatic\s+(\w+)\s*\(\s*input\s+%s\s+\w+\s*\)\s*;"


def rewrite(text):
    def expand(match):
        subject = match.group(1)
        items = [item.strip() for item in match.group(2).split(",")]
        # Line breaks of a set that spans lines are kept after it, so that the
        # line numbers of the copy still match the source.
        return "(" + " || ".join("%s == %s" % (subject, item) for item in items) + ")" + \
            "\n" * match.group(0).count("\n")
    text, count = INSIDE.subn(expand, text)

    for type_name in ENUM_TYPE.findall(text):
        for variable in re.findall(r"^\s*%s\s+(\w+)\s*;" % type_name, text, re.M):
            pattern = re.compile(CONDITIONAL % variable, re.M)
            text, casts = pattern.subn(lambda m: "%s%s%s%s'(%s);" % (m.group(1), m.group(2), m.group(3),
                                                                     type_name, m.group(4)), text)
            count += casts
        for task in re.findall(ENUM_TASK % type_name, text):
            pattern = re.compile(r"\b(%s)\(([^;()]*\?[^;()]*)\);" % task)
            text, casts = pattern.subn(lambda m: "%s(%s'(%s));" % (m.group(1), type_name, m.group(2)), text)
            count += casts
    return text, count


# The PLL model returns the level of its next edge through a function output,
# which Icarus refuses, so the function becomes a task with two outputs.
PLL_EDITS = [
    ("function automatic realtime next_edge(input integer div, input real shift, output integer level);",
     "task automatic next_edge(input integer div, input real shift, output realtime next_at, output integer level);"),
    ("    next_edge = anchor + n * half;\n  endfunction",
     "    next_at = anchor + n * half;\n  endtask"),
    ("at = next_edge(DIV, SHIFT, level);", "next_edge(DIV, SHIFT, at, level);"),
]


def rewrite_pll(text):
    for old, new in PLL_EDITS:
        if text.count(old) != 1:
            raise ValueError("PLL model: expected exactly one %r" % old)
        text = text.replace(old, new)
    return text


def main():
    parser = argparse.ArgumentParser(description="Copy the sources for Icarus, packages first, with the rewrites it needs.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True, help="file list to write, one path a line")
    parser.add_argument("--pll", help="PLL model to convert")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    packages = [s for s in args.sources if s.endswith("_pkg.sv")]
    others = [s for s in args.sources if not s.endswith("_pkg.sv")]

    # awg_fracdelay_pkg uses awg_pkg, so packages go in dependency order.
    packages.sort(key=lambda s: (0 if pathlib.Path(s).name == "awg_pkg.sv" else 1, s))

    listed = []
    for source in packages + others:
        text = pathlib.Path(source).read_text()
        new_text, count = rewrite(text)
        if count:
            target = out / source.replace("/", "__")
            target.write_text(new_text)
            for number, (old, new) in enumerate(zip(text.splitlines(), new_text.splitlines()), 1):
                if old != new:
                    print("rewritten for Icarus: %s:%d: %s" % (source, number, old.strip()))
            listed.append(str(target))
        else:
            listed.append(source)
        if re.search(r"\binside\b", re.sub(r"//.*", "", new_text)):
            print("FAIL %s: an inside expression left that the rewrite does not cover" % source)
            return 1
    if args.pll:
        try:
            target = out / "EHXPLLL.v"
            target.write_text(rewrite_pll(pathlib.Path(args.pll).read_text()))
            print("rewritten for Icarus: %s: next_edge made a task, since it returns the level through an output" % args.pll)
        except (OSError, ValueError) as exc:
            print("FAIL %s" % exc)
            return 1
        listed.insert(0, str(target))
    pathlib.Path(args.list).write_text("\n".join(listed) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
