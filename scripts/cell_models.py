#!/usr/bin/env python3
"""Lists the kit's cell models for gate-level simulation, with LVT and SLVT copies made from the RVT ones."""
import glob
import os
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: cell_models.py OUT_DIR LIST_FILE")
        return 2
    out_dir, list_file = sys.argv[1:]
    model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    # the kit ships RVT models only; dff.v redefines kit flops for another simulator and is left out
    sources = sorted(glob.glob(f"{model_dir}/asap7sc7p5t_*_RVT_*.v")) + [f"{model_dir}/empty.v"]
    missing = [path for path in sources if not os.path.isfile(path)]
    if len(sources) < 6 or missing:
        print(f"cell_models: kit models missing in {model_dir}")
        return 1

    os.makedirs(out_dir, exist_ok=True)
    listed = list(sources)
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        # the primitives stay in the RVT file, since a second definition is an error
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        for vt in ("L", "SL"):
            copy, count = re.subn(r"\b(module\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{vt}", text)
            if count == 0:
                print(f"cell_models: no module in {source}")
                return 1
            path = os.path.join(out_dir, os.path.basename(source).replace(".v", f"_{vt}.v"))
            with open(path, "w") as handle:
                handle.write(copy)
            listed.append(path)
    with open(list_file, "w") as handle:
        handle.write("\n".join(listed) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
