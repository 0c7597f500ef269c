# Kit cell models for Verilator

import argparse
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
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
SEQUENTIAL = Path(__file__).resolve().parent / "asap7_sequential.v"
FLAVORS = ("R", "L", "SL")

PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)
MODULE_NAME = re.compile(r"^\s*module\s+(\w+)", re.M)


# The kit's models cover the R flavor only, and build flops, latches and
# clock gates from UDP tables, which Verilator cannot read. For Verilator the
# tables are dropped and the sequential cells come from asap7_sequential.v.
# With tables set, a four-state simulator gets the kit's own models. Every
# module is then repeated under the other flavors' names.
def write_library(folder, flavors=FLAVORS, tables=False):
    text = []
    for name in COMBINATIONAL:
        source = (STDCELL / name).read_text()
        text.append(source if tables else PRIMITIVE.sub("", source))
    text.append((STDCELL / KIT_SEQUENTIAL).read_text() if tables else SEQUENTIAL.read_text())
    base = "\n".join(text)

    # Repeat every module under each flavor's suffix
    library = []
    for flavor in flavors:
        library.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", base))
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / ("asap7_cells_tables.v" if tables else "asap7_cells.v")
    path.write_text("\n".join(library))
    return path, set(MODULE_NAME.findall("\n".join(library)))


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Write the kit's cell models for every flavor.")
    parser.add_argument("folder")
    parser.add_argument("--tables", action="store_true", help="keep the kit's UDP tables and sequential models")
    arguments = parser.parse_args()
    print(write_library(arguments.folder, tables=arguments.tables)[0])
