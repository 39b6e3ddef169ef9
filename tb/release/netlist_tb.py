import argparse
import pathlib
import re
import sys

# Each edit must apply exactly once, so a change to tb_top.sv stops the run
# here instead of giving a testbench that differs in some other way.
INSTANCE = (re.compile(r"`ifdef VARIANT_B\n  localparam string VARIANT_NAME = \"B\";\n  awg_top #\(\.VARIANT\(\"B\"\)\) dut \(\.\*\);\n"
                       r"`else\n  localparam string VARIANT_NAME = \"A\";\n  awg_top #\(\.VARIANT\(\"A\"\)\) dut \(\.\*\);\n`endif\n"),
            "  localparam string VARIANT_NAME = \"%s\";\n  awg_top dut (.*);\n")
RESETS = (re.compile(r"    case \(domain\)\n      \"sample\".*?\n    endcase\n", re.S),
          "    $fatal(1, \"tb_top: the netlist has no reset force point for %s\", domain);\n")
CLOCK_STOP = (re.compile(r"  wire sample_source = dut\.clk_fallback.*?\n  endtask\n", re.S),
              "  task automatic stop_sample_clock(input bit stop);\n"
              "    $fatal(1, \"tb_top: the netlist has no clk_sample to stop\");\n  endtask\n")
# The clock stop monitor reads design registers, so the copy leaves it out and
# its log has no H lines.
MONITOR = (re.compile(r"  // CLOCK STOP MONITOR\n.*?\n  end : stop_monitor\n\n", re.S), "")

# A stuck MDIO enable, planted in the RTL build for the MDIO check to find.
PLANT = (re.compile(r"\n  // PHY AND BOARD\n"),
         "\n  initial if ($test$plusargs(\"plant_mdio_enable\")) force dut.mdio_oe = 1'b1;\n\n  // PHY AND BOARD\n")


def main():
    parser = argparse.ArgumentParser(description="Copy tb_top for the flat netlist, or for the RTL with a planted fault.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--variant", choices=("A", "B"), required=True)
    parser.add_argument("--rtl", action="store_true", help="keep the hierarchy and add the MDIO enable plant")
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()
    edits = [PLANT] if args.rtl else [(INSTANCE[0], INSTANCE[1] % args.variant), RESETS, CLOCK_STOP, MONITOR]
    for pattern, replacement in edits:
        text, count = pattern.subn(lambda _: replacement, text)
        if count != 1:
            print("FAIL %s: %d matches of %r, expected one" % (args.source, count, pattern.pattern[:60]))
            return 1
    # The flash clock has no pin, so the reference to the USRMCLK model stays. The
    # netlist keeps that instance under its own name.
    if not args.rtl and re.search(r"\bdut\.(?!u_usrmclk\.mclk_pin\b)", text):
        print("FAIL %s: a hierarchical reference into the design is left" % args.source)
        return 1
    pathlib.Path(args.target).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
