#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# ASAP7 cell models for every threshold flavour
# ============================================================================

import argparse
import glob
import os
import re

# The platform ships behavioural models of the RVT cells only. The LVT and
# SLVT cells have the same function, so each model is repeated under their
# names. Flop and latch outputs get 20 ps of delay: with zero-delay cells a
# flop whose clock passes fewer tree buffers would change its output in the
# same time step as a later flop samples it, and shift data would race
# through.
FLAVOURS     = ("R", "L", "SL")
OUTPUT_DELAY = "0.02"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="folder of the platform's stdcell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # empty.v holds the physical-only cells (taps, fillers, decaps)
    sources = sorted(glob.glob(os.path.join(args.platform, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(args.platform, "empty.v"))
    if len(sources) < 2:
        raise SystemExit(f"cell_models: no RVT models in {args.platform}")

    text = ""
    for path in sources:
        with open(path) as stream:
            model = stream.read()
        if "_SEQ_" in path:
            model, count = re.subn(r"\bbuf \((QN?|GCLK), (int_fwire_\w+)\);",
                                   rf"buf #{OUTPUT_DELAY} (\1, \2);", model)
            if count == 0:
                raise SystemExit(f"cell_models: no flop outputs found in {path}")
        text += model + "\n"

    with open(args.out, "w") as stream:
        for flavour in FLAVOURS:
            stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    print(f"cell_models: {len(sources)} files, flavours {' '.join(FLAVOURS)} -> {args.out}")


if __name__ == "__main__":
    main()
