import argparse
import pathlib
import sys


def read_info(path):
    """Line hit counts per source file from an lcov tracefile."""
    files = {}
    current = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if line.startswith("SF:"):
            current = files.setdefault(line[3:], {})
        elif line.startswith("DA:"):
            if current is None:
                raise ValueError("%s:%d: DA record outside a file" % (path, number))
            fields = line[3:].split(",")
            if len(fields) < 2:
                raise ValueError("%s:%d: unparsed line %r" % (path, number, line))
            index, hits = int(fields[0]), int(fields[1])
            current[index] = current.get(index, 0) + hits
        elif line == "end_of_record":
            current = None
        elif line.startswith(("TN:", "FN", "BR", "LF:", "LH:", "BRF:", "BRH:")) or not line:
            pass
        else:
            raise ValueError("%s:%d: unparsed line %r" % (path, number, line))
    return files


def rtl_lines(info, root):
    """Hit counts of the files under root/rtl, by path relative to root."""
    root = pathlib.Path(root).resolve()
    found = {}
    for name, lines in read_info(info).items():
        path = pathlib.Path(name)
        if not path.is_absolute():
            path = pathlib.Path.cwd() / path
        try:
            relative = path.resolve().relative_to(root)
        except ValueError:
            continue
        if relative.parts[0] == "rtl":
            found[str(relative)] = lines
    return found


def spans(lines):
    """Consecutive line numbers as compact ranges."""
    out = []
    for index in sorted(lines):
        if out and index == out[-1][1] + 1:
            out[-1][1] = index
        else:
            out.append([index, index])
    return ", ".join(str(a) if a == b else "%d-%d" % (a, b) for a, b in out)


def percent(hit, count):
    return "%6.1f%%" % (100.0 * hit / count) if count else "     - "


def main():
    parser = argparse.ArgumentParser(description="Line coverage of the RTL from merged Verilator tracefiles.")
    parser.add_argument("--data", nargs=4, action="append", required=True,
                        metavar=("LABEL", "INFO", "ROOT", "RUNS"),
                        help="tracefile of one variant, the folder holding the rtl/ tree it was built from, "
                             "and the list of its runs")
    parser.add_argument("--bar", type=float, help="fail under this percentage (the merge of every --data)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    labels = [label for label, _, _, _ in args.data]
    measured = {}
    runs = {}
    texts = {}
    try:
        for label, info, root, run_list in args.data:
            measured[label] = rtl_lines(info, root)
            runs[label] = pathlib.Path(run_list).read_text().split()
            texts[label] = {str(path.relative_to(root)): path.read_text()
                            for path in sorted(pathlib.Path(root, "rtl").rglob("*.sv"))}
    except (OSError, ValueError) as exc:
        print("FAIL coverage report: %s" % exc)
        return 1

    # SAME RTL IN EVERY VARIANT
    # Line numbers are merged across variants, so every build must have read the same text.
    first = labels[0]
    for label in labels[1:]:
        if texts[label] != texts[first]:
            differ = sorted(name for name in set(texts[label]) | set(texts[first])
                            if texts[label].get(name) != texts[first].get(name))
            print("FAIL variants %s and %s were built from different RTL: %s" % (first, label, ", ".join(differ)))
            return 1
    expected = sorted(texts[first])
    if not expected:
        print("FAIL no RTL file under the copy of variant %s" % first)
        return 1

    # MERGE
    # A line counts once, as covered when any variant hit it.
    merged = {}
    for name in expected:
        lines = {}
        for label in labels:
            for index, count in measured[label].get(name, {}).items():
                lines[index] = lines.get(index, 0) + count
        merged[name] = lines
    columns = labels + (["merged"] if len(labels) > 1 else [])
    tables = dict(measured, merged=merged)

    totals = {}
    with open(args.output, "w") as out:
        out.write("Line coverage of rtl/ (Verilator --coverage-line)\n\n")
        for label in labels:
            out.write("variant %s, %d runs: %s\n" % (label, len(runs[label]), " ".join(runs[label])))
        out.write("\n%-36s" % "file" + "".join(" %17s" % column for column in columns) + "\n")
        sums = {column: [0, 0] for column in columns}
        for name in expected:
            cells = []
            for column in columns:
                lines = tables[column].get(name, {})
                hit = sum(1 for count in lines.values() if count > 0)
                sums[column][0] += hit
                sums[column][1] += len(lines)
                cells.append(" %5d/%-4d%s" % (hit, len(lines), percent(hit, len(lines))) if lines else " %17s" % "no points")
            out.write("%-36s" % name[4:] + "".join(cells) + "\n")
        out.write("%-36s" % "total" + "".join(" %5d/%-4d%s" % (sums[c][0], sums[c][1], percent(*sums[c]))
                                               for c in columns) + "\n")
        totals = {c: (100.0 * sums[c][0] / sums[c][1] if sums[c][1] else 0.0) for c in columns}

        out.write("\nUncovered lines%s\n" % (" (no variant hit them)" if len(labels) > 1 else ""))
        for name in expected:
            missed = [index for index, count in merged[name].items() if count == 0]
            if not missed:
                continue
            out.write("%s: %s\n" % (name[4:], spans(missed)))
            source = texts[first][name].splitlines()
            for index in sorted(missed):
                out.write("    %5d  %s\n" % (index, source[index - 1].strip()[:90] if index <= len(source) else "?"))

        final = columns[-1]
        if args.bar is None:
            out.write("\nvariant %s alone: %.1f%% of RTL lines (the bar applies to both variants merged)\n"
                      % (final, totals[final]))
        else:
            verdict = "PASS" if sums[final][1] and totals[final] >= args.bar else "FAIL"
            scope = "variants %s merged" % " and ".join(labels) if len(labels) > 1 else "variant %s" % labels[0]
            out.write("\n%s line coverage %.1f%% of rtl/ with %s, against the %.0f%% bar\n"
                      % (verdict, totals[final], scope, args.bar))

    final = columns[-1]
    if not sums[final][1]:
        print("FAIL no RTL line in %s" % ", ".join(info for _, info, _, _ in args.data))
        return 1
    if args.bar is not None and totals[final] < args.bar:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
