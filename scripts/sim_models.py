# Cell models for gate-level simulation

import os
import re
import subprocess
from pathlib import Path

# The kit's Liberty leaves the integrated clock gates without a function, and its pad cells are
# simplest as plain wires.
EXTRA_CELLS = """
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_lgcp_1 (input GATE, input CLK, output GCLK);
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = GATE;
  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
  assign pad = c2p;
endmodule

module bondpad_70x70 (input pad);
endmodule
"""

EMPTY_CELLS = ["sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss", "sg13g2_Corner",
               "sg13g2_Filler200", "sg13g2_Filler400", "sg13g2_Filler1000", "sg13g2_Filler2000",
               "sg13g2_Filler4000", "sg13g2_Filler10000"]


def write_cell_models(liberty, target, log_path, q_delay_ns=None):
    """Write Verilog models of every cell with a function in LIBERTY. With Q_DELAY_NS, the outputs of
    flops and latches change that long after their clock or data, so that zero-delay clock buffers
    and gates cannot race the data in an event-driven simulator."""
    raw = Path(target).with_suffix(".raw.v")
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-q", "-p",
                                 f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty}; "
                                 f"write_verilog -noattr {raw}"],
                                stdout=log, stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not raw.is_file():
        raise RuntimeError(f"yosys could not model {liberty}, see {log_path}")

    modules = re.findall(r"(module (\w+)\(.*?endmodule\n)", raw.read_text(), re.S)
    own = set(re.findall(r"module (\w+)", EXTRA_CELLS)) | set(EMPTY_CELLS)
    kept = []
    for text, name in modules:
        if name in own:
            continue
        if q_delay_ns is not None and "always" in text:
            outputs = re.findall(r"output (\w+);", text)
            for port in outputs:
                text = re.sub(rf"assign {port} = ", f"assign #{q_delay_ns} {port} = ", text)
        kept.append(text)
    if len(kept) < 50:
        raise RuntimeError(f"only {len(kept)} cell models came from {liberty}")

    empty = "".join(f"module {name} (inout iovdd, inout iovss, inout vdd, inout vss);\nendmodule\n\n"
                    for name in EMPTY_CELLS)
    Path(target).write_text("`timescale 1ns/1ps\n" + "".join(kept) + EXTRA_CELLS + "\n" + empty)
    return len(kept)



def netlist_from_database(database, netlist, log_path):
    """Write the Verilog netlist of an OpenROAD database."""
    script = Path(netlist).with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    Path(netlist).unlink(missing_ok=True)
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not Path(netlist).is_file():
        raise RuntimeError(f"openroad wrote no netlist from {database}, see {log_path}")
    return Path(netlist)
