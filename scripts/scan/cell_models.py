#!/usr/bin/env python3
# ============================================================================
# cell_models.py : run-time simulation models of the ASAP7 cells in use
# ============================================================================
"""Write simulation models of the ASAP7 L and SL cells from the kit's RVT models.

The kit ships behavioural models of the RVT cells only (names ending _R).
The design uses the L and SL flavours of the same cells, whose logic is the
same, so each flavour's model is the RVT model with its module names
renamed. The models are written at run time into a build folder and never
committed.

Each kit model is a function part and a timing part: a specify block, and
for the flops the gates and wires that only its timing checks read. The
timing checks also drive the delayed_* copies of the inputs that the
function part reads. No timing is simulated here, so the timing part is
dropped and each delayed_* copy is assigned its input, which is what a
simulator does without timing checks. The function part is kept as the kit
wrote it.

The models have zero delay. In a gate-level simulation without delays, a
clock that passes more buffers and clock gates reaches its flop a few delta
cycles later than its neighbour's, and could catch data that the neighbour
launched on the same edge. Every flop and latch output therefore takes a
clock-to-output delay of CLK_TO_Q_NS, well under any clock period, so that
data changes only after every clock edge of the time step has landed.
"""

import argparse
import pathlib
import re
import sys

# Kit files, in the kit's stdcell model folder
KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
)
KIT_SUFFIX = "_ASAP7_75t_R"
FLAVOURS = ("L", "SL")

# 10 ps at the models' timescale of 1 ns
CLK_TO_Q_NS = "0.01"

# Output stage of every flop and latch model of the SEQ file
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);$", re.MULTILINE)
MODULE_NAME = re.compile(r"^module (\w+)" + KIT_SUFFIX + r"\b", re.MULTILINE)
# Timing part of a model: from its comment to the end of the specify block
TIMING_PART = re.compile(r"^\s*// Timing\n.*?^\s*endspecify\n", re.MULTILINE | re.DOTALL)
DELAYED_WIRES = re.compile(r"^\s*wire (delayed_\w+(?:, delayed_\w+)*);$", re.MULTILINE)
INPUTS = re.compile(r"^\s*input ([\w, ]+);$", re.MULTILINE)


def flavour_model(text, flavour):
    """The kit's text with every cell renamed to the flavour."""
    return re.sub(r"(\w+)" + KIT_SUFFIX + r"\b", r"\g<1>_ASAP7_75t_" + flavour, text)


def function_only(module):
    """One model without its timing part, its delayed inputs assigned."""
    module, count = TIMING_PART.subn("", module)
    if count != 1:
        raise ValueError(f"{count} timing parts in a model, not 1")
    inputs = set()
    for declaration in INPUTS.findall(module):
        inputs.update(declaration.split(", "))
    # Only the delayed copies of inputs; the function part drives the rest
    assigns = []
    for declaration in DELAYED_WIRES.findall(module):
        for wire in declaration.split(", "):
            source = wire[len("delayed_"):]
            if source in inputs:
                assigns.append(f"\tassign {wire} = {source};\n")
    return module.replace("endmodule", "".join(assigns) + "endmodule")


def strip_timing(text):
    """The kit's text with every model reduced to its function part."""
    parts = re.split(r"(^module .*?^endmodule\n)", text, flags=re.MULTILINE | re.DOTALL)
    return "".join(function_only(part) if part.startswith("module ") else part
                   for part in parts)


def delay_storage_outputs(text):
    """The SEQ text with a clock-to-output delay on every flop and latch."""
    delayed, count = STORAGE_OUTPUT.subn(
        r"\1buf #(" + CLK_TO_Q_NS + r") (\2, \3);", text)
    return delayed, count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("kit_dir", type=pathlib.Path, help="the kit's stdcell model folder")
    parser.add_argument("out_dir", type=pathlib.Path, help="folder for the flavour models")
    args = parser.parse_args()

    args.out_dir.mkdir(parents=True, exist_ok=True)
    for flavour in FLAVOURS:
        parts = []
        cells = 0
        for name in KIT_FILES:
            path = args.kit_dir / name
            if not path.is_file():
                sys.exit(f"cell_models: no kit model {path}")
            text = strip_timing(path.read_text())
            if "_SEQ_" in name:
                text, delayed = delay_storage_outputs(text)
                if delayed == 0:
                    sys.exit(f"cell_models: no flop output found in {path}")
            cells += len(MODULE_NAME.findall(text))
            parts.append(f"// From the kit's {name}, cells renamed to flavour {flavour}\n")
            parts.append(flavour_model(text, flavour))
        out = args.out_dir / f"asap7_{flavour}.v"
        out.write_text("".join(parts))
        print(f"cell_models: {out}: {cells} cells, flops and latches delayed by {CLK_TO_Q_NS} ns")


if __name__ == "__main__":
    main()
