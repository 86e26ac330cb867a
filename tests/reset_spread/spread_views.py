#!/usr/bin/env python3
# ======================================================================
# spread_views.py: RTL copies with each reset view use delayed
# ======================================================================

import argparse
import json
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]

# user modules of the reset views from the other domain, with the clock
# of the registers behind each port
USERS = {
    "cdec_assembler.sv": (("host_reset", "clk"),),
    "cdec_out_fifo.sv":  (("wr_peer_rst", "wr_clk"), ("rd_peer_rst", "rd_clk")),
    "cdec_out_port.sv":  (("core_reset", "clk"),),
}

SPREAD_SHARE = 0.9

DRAW = """
  // A third of the delays are 0 and a third the largest, because the
  // hazards show where the uses are furthest apart.
  function automatic real spread_draw(real period);
    case ($urandom_range(2))
      0:       return 0.0;
      1:       return {share} * period * 0.999;
      default: return {share} * period * real'($urandom_range(999)) / 1000.0;
    endcase
  endfunction
"""

PORT_SPREAD = """
  // ====================================================================
  // Spread of {port}
  // ====================================================================

{declarations}
  realtime {port}_edge = 0.0;
  realtime {port}_period = 0.0;

  always @(posedge {clock}) begin
    {port}_period = $realtime - {port}_edge;
    {port}_edge   = $realtime;
  end

  // Each use is set from a process of its own, because an intra-assignment
  // delay holds up the statements after it in some simulators.
  task automatic spread_{port}(int index, logic value, real delay);
    #(delay);
    case (index)
{cases}
    endcase
  endtask

  initial begin
{copies}
    forever begin
      @({port});
      fork
{calls}
      join_none
    end
  end
"""


def split_comment(line):
    position = line.find("//")
    return (line, "") if position < 0 else (line[:position], line[position:])


def spread_module(text, ports, name):
    lines = text.split("\n")
    header_end = next((index for index, line in enumerate(lines) if line.strip() == ");"), None)
    if header_end is None:
        raise SystemExit("%s: no end of the port list" % name)
    end = max(index for index, line in enumerate(lines) if line.startswith("endmodule"))

    blocks = [DRAW.format(share=SPREAD_SHARE)]
    for port, clock in ports:
        pattern = re.compile(r"\b%s\b" % port)
        if not any(pattern.search(line) for line in lines[:header_end]):
            raise SystemExit("%s: no port %s" % (name, port))
        uses = 0
        for index in range(header_end + 1, end):
            code, comment = split_comment(lines[index])
            while pattern.search(code):
                code = pattern.sub("%s_use%d" % (port, uses), code, count=1)
                uses += 1
            lines[index] = code + comment
        if uses == 0:
            raise SystemExit("%s: port %s has no use" % (name, port))
        declarations = "\n".join("  logic    %s_use%d;" % (port, k) for k in range(uses))
        copies = "\n".join("    %s_use%d = %s;" % (port, k, port) for k in range(uses))
        cases = "\n".join("      %d: %s_use%d = value;" % (k, port, k) for k in range(uses))
        calls = "\n".join("        spread_%s(%d, %s, spread_draw(%s_period));" % (
            port, k, port, port) for k in range(uses))
        blocks.append(PORT_SPREAD.format(port=port, clock=clock, declarations=declarations,
                                         cases=cases, copies=copies, calls=calls))
        print("%s: %s has %d uses" % (name, port, uses))

    lines[end:end] = "".join(blocks).split("\n")
    lines[header_end + 1:header_end + 1] = ["", "  timeunit 1ns;", "  timeprecision 1ps;"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Write copies of the reset view users in which every use of a "
                    "view lags by its own random delay, and a file list with them.")
    parser.add_argument("--rtl", type=Path, default=REPOSITORY / "rtl", help="RTL folder")
    parser.add_argument("--out", type=Path, required=True, help="output folder")
    args = parser.parse_args()

    design = json.loads((REPOSITORY / "design.json").read_text())
    args.out.mkdir(parents=True, exist_ok=True)
    files = []
    for entry in design["files"]:
        source = args.rtl / Path(entry).name
        if source.name in USERS:
            copy = args.out / source.name
            copy.write_text(spread_module(source.read_text(), USERS[source.name], source.name))
            files.append(copy)
        else:
            files.append(source)
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise SystemExit("missing: " + " ".join(missing))
    if len([path for path in files if path.parent == args.out]) != len(USERS):
        raise SystemExit("not every user module is in the design's file list")
    (args.out / "files.f").write_text("".join("%s\n" % path.resolve() for path in files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
