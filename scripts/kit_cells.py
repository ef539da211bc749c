"""ASAP7 cell models in all three threshold flavors, and tool runs, for the Icarus checks."""

import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.M | re.S)
SEQUENTIAL = re.compile(r"^module\s+((?:DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_R)\b.*?^endmodule\s*$", re.M | re.S)
FLAVORS = ["R", "L", "SL"]

# Behaviour of each sequential family, written with nonblocking assignments
BODIES = {
    "DFFHQN": ("QN, D, CLK", "output reg QN;\n  input D, CLK;\n  always @(posedge CLK) QN <= ~D;"),
    "DFFHQ": ("Q, D, CLK", "output reg Q;\n  input D, CLK;\n  always @(posedge CLK) Q <= D;"),
    "DFFLQN": ("QN, D, CLK", "output reg QN;\n  input D, CLK;\n  always @(negedge CLK) QN <= ~D;"),
    "DFFLQ": ("Q, D, CLK", "output reg Q;\n  input D, CLK;\n  always @(negedge CLK) Q <= D;"),
    "SDFH": ("QN, D, SE, SI, CLK", "output reg QN;\n  input D, SE, SI, CLK;\n  always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    "SDFL": ("QN, D, SE, SI, CLK", "output reg QN;\n  input D, SE, SI, CLK;\n  always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    "DFFASRHQN": ("QN, D, RESETN, SETN, CLK",
                  "output reg QN;\n  input D, RESETN, SETN, CLK;\n"
                  "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                  "    if (!RESETN) QN <= 1'b1;\n    else if (!SETN) QN <= 1'b0;\n    else QN <= ~D;"),
    "DHL": ("Q, D, CLK", "output reg Q;\n  input D, CLK;\n  always @(CLK or D) if (CLK) Q <= D;"),
    "DLL": ("Q, D, CLK", "output reg Q;\n  input D, CLK;\n  always @(CLK or D) if (!CLK) Q <= D;"),
    "ICG": ("GCLK, ENA, SE, CLK",
            "output GCLK;\n  input ENA, SE, CLK;\n  reg open;\n"
            "  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;\n  assign GCLK = CLK & open;"),
}


def sequential_model(name):
    family = re.match(r"([A-Z]+)x", name).group(1)
    ports, body = BODIES[family]
    return f"module {name} ({ports});\n  {body}\nendmodule\n"


def write_cell_models(path):
    """Write one file of cell models for Icarus and return its path.

    The kit ships models of the RVT cells only. The LVT and SLVT cells have
    the same function, so their models are the RVT text under the other
    suffix. Every kit file repeats the same UDPs, which are kept once.

    The kit's flops and latches update through UDPs in the active region, so
    behind a zero-delay clock tree a flop can take its neighbour's new value.
    They are replaced by models that update with nonblocking assignments,
    which the whole tree sees only after every clock pin has risen.
    """
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    source = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    files = sorted(source.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(files) != 5 or not (source / "empty.v").is_file():
        raise RuntimeError(f"expected five RVT model files and empty.v in {source}")

    primitives = {}
    modules = []
    for file in files + [source / "empty.v"]:
        text = file.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        text = PRIMITIVE.sub("", text)
        for match in SEQUENTIAL.finditer(text):
            modules.append(sequential_model(match.group(1)))
        modules.append(SEQUENTIAL.sub("", text))
    module_text = "\n".join(modules)
    if "module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);\n  output reg QN;" not in module_text:
        raise RuntimeError("the kit's SDFHx1 model was not replaced")

    parts = list(primitives.values())
    for flavor in FLAVORS:
        parts.append(module_text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))

    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(parts))
    return path


def run(command, log, timeout):
    """Run a tool in the checkout with its output in log. A missing tool or a time-out raises RuntimeError."""
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise RuntimeError(f"{command[0]} not found") from None
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{command[0]} ran past {timeout} s") from None
    log.write_text(result.stdout + result.stderr)
    return result


def compile_bench(arguments, image, log, timeout):
    """Compile with iverilog into image. A failed compile raises RuntimeError with its first error."""
    result = run(["iverilog", "-g2012", "-o", str(image), *arguments], log, timeout)
    if result.returncode != 0 or not image.is_file():
        errors = [line for line in log.read_text().splitlines() if "error" in line.lower()]
        raise RuntimeError(f"iverilog failed ({len(errors)} errors, first: {errors[0] if errors else 'none'}), see {log}")
