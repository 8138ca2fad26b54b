#!/usr/bin/env python3
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

VERDICT = "rtl/slice/sjf_lane_verdict.sv"
FRONT = "rtl/slice/sjf_lane_front.sv"
STATUS = "rtl/reorder/sjf_reorder_status.sv"

DROP_TAG_LOAD = "      drop_tag <= {s6_row[ROW_LAST], s6_row[ROW_SEQ +: SEQ_W]};\n"
READY_RESET = "      in_ready  <= 1'b0;\n"

# name: (file, [(text, replacement)])
MUTANTS = {
    # Survivors of the sign-off's mutants check. Each changes a port of its
    # module only in cycles where the slice's neighbours ignore that port.
    "drop_tag_always": (VERDICT, [
        ("    if (dropped)\n" + DROP_TAG_LOAD,
         "    if (1'b1)\n" + DROP_TAG_LOAD),
    ]),
    "drop_tag_hold_bit3": (VERDICT, [
        ("    if (dropped)\n" + DROP_TAG_LOAD,
         "    if (dropped)\n" + DROP_TAG_LOAD + "    else\n      drop_tag[3] <= 1'b0;\n"),
    ]),
    "ready_no_reset": (FRONT, [
        (READY_RESET,
         "      in_ready  <= grant ? ready_if_granted : ready_if_waiting;\n"),
    ]),
    "space_reset_one": (VERDICT, [
        ("      space     <= 1'b0;\n",
         "      space     <= 1'b1;\n"),
    ]),
    # Controls that change what the neighbours see, so the proofs must fail.
    "drop_tag_load_bit3": (VERDICT, [
        (DROP_TAG_LOAD,
         "      drop_tag <= {s6_row[ROW_LAST], s6_row[ROW_SEQ +: SEQ_W]} & 10'h3F7;\n"),
    ]),
    "space_always_one": (VERDICT, [
        ("      space     <= out_space;\n",
         "      space     <= 1'b1;\n"),
    ]),
    "status_hit_no_valid": (STATUS, [
        ("        assign hit[source] = writer_valid[WRITER] & (writer_seq[8*WRITER +: 8] == 8'(INDEX));\n",
         "        assign hit[source] = (writer_seq[8*WRITER +: 8] == 8'(INDEX));\n"),
    ]),
    "occupancy_no_reset": (FRONT, [
        ("      occupancy <= '0;\n" + READY_RESET,
         "      occupancy <= occupancy_in - COUNT_W'(grant);\n" + READY_RESET),
    ]),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
        sys.exit("usage: mutate.py {%s} OUTPUT" % ",".join(MUTANTS))
    name, output = sys.argv[1], Path(sys.argv[2])
    path, edits = MUTANTS[name]
    text = (ROOT / path).read_text()

    # The copy takes a _mutant suffix to stand beside the original in one proof, except in the
    # status proof, whose two copies are both the module under test. Each edit must match exactly
    # once, so that a change to the frozen RTL stops the proof rather than mutating another line.
    module = Path(path).stem
    if path != STATUS:
        edits = edits + [("module %s\n" % module, "module %s_mutant\n" % module)]
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit("%s: %r found %d times in %s" % (name, old, count, path))
        text = text.replace(old, new)

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("// %s: %s mutated as %s\n%s" % (output.name, path, name, text))


if __name__ == "__main__":
    main()
