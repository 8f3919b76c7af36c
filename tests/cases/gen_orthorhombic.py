#!/usr/bin/env python3
import math
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import pme_model as model

# distinct edges, so that no two diagonal entries of R or of the tensor
# coefficients are equal
ORTHORHOMBIC_BOX = model.Box(5.8, 0.0, 6.2, 0.0, 0.0, 6.6, 3.12)

CASE = gen_cases.Case("orthorhombic", ORTHORHOMBIC_BOX, (60, 3, 30), 130, (601, 602), 4)


def main():
    folder = pathlib.Path(__file__).resolve().parent
    if len(sys.argv) > 1:
        folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    term, total = gen_cases.headroom(gen_cases.write_case(CASE, folder))
    print(f"{CASE.name}: largest term {term:.6g} (2^{math.log2(term):.2f}), largest sum {total:.6g} (2^{math.log2(total):.2f})")


if __name__ == "__main__":
    main()
