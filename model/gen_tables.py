# ============================================================================
# gen_tables.py : writes the seed tables of tile_normrot
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bdp_model as model

RTL_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "tile")
RULE = "// " + "=" * 76


def banner(name, description):
    return [RULE, "// %s : %s" % (name, description), RULE,
            "// Written by model/gen_tables.py from bdp_model.py. Edit the generator, not this file.", ""]


def rsqrt_lines():
    # Index is fraction[18:10] of frsqrt, 128..511. The square is (seed*seed) >> 15,
    # which the Newton step would otherwise compute with a multiply.
    lines = banner("tile_normrot_rsqrt_table.sv", "generated reciprocal square root seeds")
    lines += [
        "module tile_normrot_rsqrt_table (",
        "  input  logic [8:0]  index,",
        "  output logic [15:0] seed,",
        "  output logic [16:0] square",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for offset, seed in enumerate(model.RSQRT_TABLE):
        square = (seed * seed) >> 15
        lines.append("      9'd%-3d : begin" % (offset + 128))
        lines.append("        seed = 16'd%d;" % seed)
        lines.append("        square = 17'd%d;" % square)
        lines.append("      end")
    lines += [
        "      default : begin",
        "        seed = 16'd0;",
        "        square = 17'd0;",
        "      end",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return lines


def recip_lines():
    # Index is fraction[16:10] of frecip, the leading one dropped.
    lines = banner("tile_normrot_recip_table.sv", "generated reciprocal seeds")
    lines += [
        "module tile_normrot_recip_table (",
        "  input  logic [6:0]  index,",
        "  output logic [16:0] seed",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for offset, seed in enumerate(model.RECIP_TABLE):
        lines.append("      7'd%-3d : seed = 17'd%d;" % (offset, seed))
    lines += [
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return lines


def main():
    assert len(model.RSQRT_TABLE) == model.RSQRT_ENTRIES
    assert len(model.RECIP_TABLE) == model.RECIP_ENTRIES
    assert max(model.RSQRT_TABLE) < (1 << 16)
    assert max(model.RECIP_TABLE) < (1 << 17)
    outputs = {
        "tile_normrot_rsqrt_table.sv": rsqrt_lines(),
        "tile_normrot_recip_table.sv": recip_lines(),
    }
    for name, lines in outputs.items():
        with open(os.path.join(RTL_DIR, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
