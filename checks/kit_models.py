# Kit cell models for Verilator

import os
import re
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL = FLOW_HOME / "platforms/asap7/verilog/stdcell"
COMBINATIONAL = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
]
SEQUENTIAL = Path(__file__).resolve().parent / "asap7_sequential.v"
FLAVORS = ("R", "L", "SL")

PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)
MODULE_NAME = re.compile(r"^\s*module\s+(\w+)", re.M)


# The kit's models cover the R flavor only, and build flops, latches and
# clock gates from UDP tables, which Verilator cannot read. The tables are
# dropped, the sequential cells come from asap7_sequential.v, and every
# module is repeated under the other flavors' names.
def write_library(folder, flavors=FLAVORS):
    text = []
    for name in COMBINATIONAL:
        source = (STDCELL / name).read_text()
        text.append(PRIMITIVE.sub("", source))
    text.append(SEQUENTIAL.read_text())
    base = "\n".join(text)

    # Repeat every module under each flavor's suffix
    library = []
    for flavor in flavors:
        library.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", base))
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "asap7_cells.v"
    path.write_text("\n".join(library))
    return path, set(MODULE_NAME.findall("\n".join(library)))
