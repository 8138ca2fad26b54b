"""Bad chain files for the chain trace of the finish stage.

Usage: bad_chain_files.py CHAIN_FILE OUT_DIR

Reads a level's chain file (header, then "chain position instance inverted"
rows) and writes one bad copy a case into OUT_DIR, named CASE.txt, each
differing from the layout in one way that the trace must refuse:
  swapped_flops      the first two flops of chain 0 change places
  flipped_inversion  the inversion of chain 0's second row is flipped
  dropped_flop       chain 0's second row is left out
  no_output_port     chain 0's output port row is left out
  swapped_partitions the first two partitions of chain 0 change places
                     (only where the chain runs through partitions)
Prints the cases written, one a line.
"""
import sys
from pathlib import Path


def main():
    source, out_dir = Path(sys.argv[1]), Path(sys.argv[2])
    lines = source.read_text().splitlines()
    header, rows = lines[0], [line.split(" ") for line in lines[1:]]
    chain0 = [i for i, row in enumerate(rows) if row[0] == "0"]
    if len(chain0) < 3:
        sys.exit(f"{source}: chain 0 has {len(chain0)} rows, 3 needed")
    flops = [i for i in chain0 if "." in rows[i][2] or "$" in rows[i][2]]
    partitions = [i for i in chain0 if rows[i][2].startswith("u_") and i not in flops]
    outputs = [i for i in chain0 if rows[i][2].startswith("scan_")]
    if len(flops) < 2 or len(outputs) != 1:
        sys.exit(f"{source}: chain 0 has {len(flops)} flops and {len(outputs)} output rows")

    def swap(a, b):
        copy = [list(row) for row in rows]
        copy[a][2], copy[b][2] = copy[b][2], copy[a][2]
        return copy

    cases = {
        "swapped_flops": swap(flops[0], flops[1]),
        "flipped_inversion": [list(row) for row in rows],
        "dropped_flop": [row for i, row in enumerate(rows) if i != chain0[1]],
        "no_output_port": [row for i, row in enumerate(rows) if i != outputs[0]],
    }
    row = cases["flipped_inversion"][chain0[1]]
    row[3] = "no" if row[3] == "yes" else "yes"
    if len(partitions) >= 2:
        cases["swapped_partitions"] = swap(partitions[0], partitions[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    for name, case_rows in cases.items():
        text = "\n".join([header] + [" ".join(r) for r in case_rows]) + "\n"
        (out_dir / f"{name}.txt").write_text(text)
        print(name)


if __name__ == "__main__":
    main()
