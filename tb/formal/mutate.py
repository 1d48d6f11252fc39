import argparse
import pathlib
import sys

RTL = pathlib.Path("rtl")

SLOT_PARAMETER = (
    "  parameter int OFFSET = 1   // cycles from the unit's input, at least 1\n) (",
    "  parameter int OFFSET = 1,  // cycles from the unit's input, at least 1\n"
    "  parameter bit MUTANT = 1'b0\n) (",
)
SLOT_INVERSE = (
    "      if (next_position == '0) begin\n"
    "        live <= source_live;\n"
    "        inverse <= source_inverse;\n"
    "        valid <= source_valid;\n"
    "      end\n",
    "      if (next_position == '0) begin\n"
    "        live <= source_live;\n"
    "        valid <= source_valid;\n"
    "      end\n"
    "      if ((next_position == '0) != MUTANT) begin\n"
    "        inverse <= source_inverse;\n"
    "      end\n",
)


def slot_mutant(point):
    return [
        ("dpc_fft.sv", "dpc_fft.sv", [(
            "      .OFFSET(offset(point))\n",
            f"      .OFFSET(offset(point)),\n      .MUTANT(point == {point})\n",
        )]),
        ("dpc_fft_slot.sv", "dpc_fft_slot.sv", [SLOT_PARAMETER, SLOT_INVERSE]),
    ]


# MUTANTS
# Each entry gives the source file, the file written to the gate folder and
# the exact text replacements, each of which must match exactly once.
MUTANTS = {
    # rtl/dpc_fft_slot.sv:33, the enable of inverse in u_fft.g_slot[12]
    "dpc_beam_25": slot_mutant(12),

    # rtl/dpc_fft_slot.sv:33, the enable of inverse in u_fft.g_slot[13]
    "dpc_beam_104": slot_mutant(13),

    # rtl/dpc_block_control.sv:115, run stuck at 1 in the !run branch of
    # block_bank, placed in u_beam0 only as sign-off places it
    "dpc_beam_95": [
        ("talus_dpc.sv", "talus_dpc.sv", [("  dpc_beam u_beam0 (", "  dpc_beam_mutant u_beam0 (")]),
        ("dpc_beam.sv", "dpc_beam_mutant.sv", [
            ("module dpc_beam\n", "module dpc_beam_mutant\n"),
            ("  dpc_block_control u_block_control (", "  dpc_block_control_mutant u_block_control ("),
        ]),
        ("dpc_block_control.sv", "dpc_block_control_mutant.sv", [
            ("module dpc_block_control\n", "module dpc_block_control_mutant\n"),
            ("      block_bank <= 1'b0;\n", ""),
            ("        block_bank <= staged_bank;\n", ""),
            ("  // FORWARD STAGE\n",
             "  always_ff @(posedge clk or negedge rst_n) begin\n"
             "    if (!rst_n) begin\n"
             "      block_bank <= 1'b0;\n"
             "    end else if (frame_start && swap) begin\n"
             "      block_bank <= staged_bank;\n"
             "    end\n"
             "  end\n\n"
             "  // FORWARD STAGE\n"),
        ]),
    ],

    # rtl/dpc_top_framer.sv:163, first_sample stuck at 1 in sample_accept
    "talus_dpc_1": [
        ("dpc_top_framer.sv", "dpc_top_framer.sv", [(
            "  assign sample_accept = sample_valid & (first_sample | (running & ~halt));\n",
            "  assign sample_accept = sample_valid & (1'b1 | (running & ~halt));\n",
        )]),
    ],

    # Bad case: the change of mutants 25 and 104 in u_fft.g_slot[0], whose
    # tag sets the input swap, so the delay memory's write data changes.
    "bad_slot_0": slot_mutant(0),
}

parser = argparse.ArgumentParser(description="Writes the changed RTL files of one mutant to a gate folder.")
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("folder", type=pathlib.Path)
arguments = parser.parse_args()

arguments.folder.mkdir(parents=True, exist_ok=True)
for old in arguments.folder.glob("*.sv"):
    old.unlink()

for source, target, replacements in MUTANTS[arguments.mutant]:
    text = (RTL / source).read_text()
    for before, after in replacements:
        count = text.count(before)
        if count != 1:
            sys.exit(f"{arguments.mutant}: {source} has {count} matches of {before.strip()!r}, expected 1")
        text = text.replace(before, after)
    (arguments.folder / target).write_text(text)
