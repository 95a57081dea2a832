#!/usr/bin/env python3

import argparse
import os
import re
import sys

FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.DOTALL | re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("output")
    args = parser.parse_args()

    texts = []
    for name in FILES:
        path = os.path.join(args.kit, name)
        if not os.path.isfile(path):
            print(f"FAIL missing cell models {path}")
            sys.exit(1)
        with open(path) as source:
            texts.append(source.read())
    models = "\n".join(texts)

    # Primitives are shared, so the other flavours get the modules alone.
    primitives = {}
    for block in PRIMITIVE.findall(models):
        primitives.setdefault(block.split()[1], block)
    primitives = "".join(primitives.values())
    modules = PRIMITIVE.sub("", models)
    if "altos_dff" not in primitives or "module SDFHx1_ASAP7_75t_R" not in modules:
        print("FAIL the cell models lack the scan flop or its primitives")
        sys.exit(1)

    with open(args.output, "w") as out:
        out.write(primitives)
        for flavour in FLAVOURS:
            out.write(f"\n// flavour {flavour}\n")
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", modules))
            out.write("\n`resetall\n")
    print(f"cell models for {' '.join(FLAVOURS)} in {args.output}")


if __name__ == "__main__":
    main()
