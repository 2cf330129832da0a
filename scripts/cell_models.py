# Kit cell models for gate-level runs

import pathlib
import re

KIT_SUFFIX = "_ASAP7_75t_R"
OWN_MODELS = ("ICGx1_ASAP7_75t_R",)
OWN_MODEL_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "sim"


# Copy the kit's RVT models once for each flavour, since the kit ships RVT alone, and leave out
# the cells that the project models itself. The primitives keep their names, because the kit
# guards each one against a second definition. Physical-only cells get empty modules.
# Register outputs get 10 ps of delay. Without it, a zero-delay run lets a flop that the clock
# tree reaches a few events later capture the value that its neighbour has just launched. The
# reset synchronizer flops keep none, so that a reset still reaches the ports at once.
def delay_outputs(match):
    return re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", match.group(0), flags=re.M)


def prepare(folder, netlists, out, flavours=("R", "L", "SL")):
    sources = sorted(pathlib.Path(folder).glob("asap7sc7p5t_*.v"))
    if not sources:
        raise FileNotFoundError(f"no cell models in {folder}")
    cells = pathlib.Path(out) / "cells"
    cells.mkdir(parents=True, exist_ok=True)
    models = []
    for source in sources:
        text = source.read_text()
        for name in OWN_MODELS:
            text = re.sub(rf"^module {name}\b.*?^endmodule\s*$", "", text, flags=re.M | re.S)
        text = re.sub(r"^module (?!DFFASR)\w+\b.*?^endmodule", delay_outputs, text, flags=re.M | re.S)
        for flavour in flavours:
            copy = cells / source.name.replace(".v", f"_{flavour}.v")
            copy.write_text(text.replace(KIT_SUFFIX, f"_ASAP7_75t_{flavour}"))
            models.append(str(copy))
    # The project's own models serve the other flavours under their names, such as the LVT clock
    # gates that the change stage puts in. The run reads the RVT model from sim/ itself.
    for name in OWN_MODELS:
        text = (OWN_MODEL_FOLDER / f"{name}.sv").read_text()
        for flavour in flavours:
            if flavour == "R":
                continue
            other = name.replace(KIT_SUFFIX, f"_ASAP7_75t_{flavour}")
            copy = cells / f"{other}.sv"
            copy.write_text(re.sub(rf"\b{name}\b", other, text))
            models.append(str(copy))
    physical = set()
    for path in netlists:
        physical |= set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", pathlib.Path(path).read_text(), re.M))
    stubs = cells / "physical.v"
    stubs.write_text("".join(f"module {name};\nendmodule\n" for name in sorted(physical)))
    models.append(str(stubs))
    return models
