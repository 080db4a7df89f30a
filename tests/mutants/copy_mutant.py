#!/usr/bin/env python3
"""Mutant copies for the proofs of surviving mutants"""
import argparse
import pathlib
import sys

CASES = {
    "lane_held": {
        "source": "rtl/link/stream_lane.sv",
        "module": "stream_lane",
        "old": """    end else if (pixel) begin
      phase <= phase + 2'd1;
      case (phase)
        2'd0: held[0] <= dec_pixel;
        2'd1: held[1] <= dec_pixel;
        default: held[2] <= dec_pixel;
      endcase
    end
""",
        "new": """    end else begin
      if (pixel) begin
        phase <= phase + 2'd1;
      end
      case (phase)
        2'd0: held[0] <= dec_pixel;
        2'd1: held[1] <= dec_pixel;
        default: held[2] <= dec_pixel;
      endcase
    end
""",
    },
    "decoder_word": {
        "source": "rtl/link/packet_decoder.sv",
        "module": "packet_decoder",
        "old": """  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word <= '0;
    end else if (fifo_read) begin
      word <= fifo_word;
    end
  end
""",
        "new": """  always_ff @(posedge core_clk) begin
    if (fifo_read) begin
      word <= fifo_word;
    end
  end
""",
    },
    "status_load_bit": {
        "source": "rtl/link/link_status.sv",
        "module": "link_status",
        "old": """          value_q <= COUNTER_W'(count_event[i]);
""",
        "new": """          value_q <= COUNTER_W'(count_event[i]) & ~((i == 16) ? COUNTER_W'(16'h0040) : COUNTER_W'(0));
""",
    },
}


def main():
    # Copy one module with the mutant's change under the name MODULE_mutant
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--root", default=".", help="folder that holds rtl/")
    parser.add_argument("--out", required=True, help="file to write")
    args = parser.parse_args()

    case = CASES[args.case]
    text = (pathlib.Path(args.root) / case["source"]).read_text()
    if text.count(case["old"]) != 1:
        sys.exit(f"copy_mutant: {case['source']} no longer holds the text of {args.case} exactly once")
    header = f"module {case['module']}"
    if text.count(header) != 1:
        sys.exit(f"copy_mutant: {case['source']} does not declare {case['module']} exactly once")
    text = text.replace(case["old"], case["new"]).replace(header, f"module {case['module']}_mutant")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"copy_mutant: {args.case}: {case['source']} changed into {out}")


if __name__ == "__main__":
    main()
