# Equivalence proofs

A few mutants of the sign-off's mutants check change a slice port only in
cycles where the top does not read that port, so no testbench run at the top
can catch them. For each of them we prove with SymbiYosys that the mutant and
the frozen RTL give the same value on every port that the neighbours read,
from any common start state and for any inputs the top can produce. Each
proof also runs a control mutant that does change what the neighbours read,
and that task must fail.

## Proofs

| proof | module | mutants proved equivalent | control (must fail) |
|---|---|---|---|
| `lane_verdict` | `sjf_lane_verdict` | `drop_tag_always`, `drop_tag_hold_bit3`, `space_reset_one` | `drop_tag_load_bit3`, `space_always_one` |
| `lane_front` | `sjf_lane_front`, lanes 0 and 1 | `ready_no_reset` | `occupancy_no_reset` |
| `status_tags` | `sjf_reorder_status`, two copies of the original | none (it proves the first assumption below) | `status_hit_no_valid` |

The mutants stand for these sign-off survivors:

| mutant | sign-off change | drawn at |
|---|---|---|
| `drop_tag_always` | `sjf_lane_verdict.sv:217`, dropped stuck at 1 as the condition of the drop tag load | slice |
| `drop_tag_hold_bit3` | `sjf_lane_verdict.sv:217`, `drop_tag[3]` stuck at 0 at the hold input of the load mux | top (`u_slice3` lane 1) |
| `ready_no_reset` | `sjf_lane_front.sv:78`, `rst_n_q` stuck at 1 in the reset of `in_ready` | slice |
| `space_reset_one` | `sjf_lane_verdict.sv:166`, the space copy loaded with 1 in reset | top (`u_slice3` lane 0) |

The controls are `drop_tag_load_bit3` (bit 3 of the loaded tag stuck at 0),
`space_always_one` (the space copy stuck at 1 out of reset),
`occupancy_no_reset` (the admission count keeps counting in reset) and
`status_hit_no_valid` (the status table sets entries from writers whose
valid is low). `mutate.py` writes every mutant from the frozen RTL, and stops when its
edit no longer matches the RTL exactly once.

## Assumptions

| assumption | used in | why it holds |
|---|---|---|
| A drop tag is read only in cycles where its valid is high | `lane_verdict` compares the tag only then | In the top each tag passes the drop tag pipeline beside its valid, through the same number of registers, and the reorder partition registers both in the same cycle. The status table gates every tag bit with that valid before any use, which `status_tags` proves. |
| `in_valid` is low in every cycle that follows a cycle of slice reset | `lane_front` assumes it | The queue in front of a slice (Q0 in ingress, Q1 to Q3 in the top) is reset by `top_rst_n`, which is loaded from the same reset stage as the slice's `rst_n_q`, so its head is empty after every reset cycle. |
| A slice's ready is read only in the transfer `in_valid & in_ready` | `lane_front` compares it that way | Ingress pops a lane as `lane_valid & lane_ready` and Q1 to Q3 pop as `slice_in_valid & slice_in_ready`. Nothing else reads it. |
| The key-set RAM returns any word, the same to both copies | `kit_cells.sv` | Both copies drive the RAM with the same inputs, so a real RAM returns one word to each. A free word covers every content. |
| The kit's clock gate latches its enable while the clock is low | `kit_cells.sv` | This is the function of `ICGx1_ASAP7_75t_R`. The proofs with clock gates run in multiclock mode. |

The space copy of `space_reset_one` differs from the original's only in the
cycle after a reset cycle. The buffer and S6 are empty then and both room bits
are set, so the copy reaches no port, and the wrapper (parameter
`SPACE_RESET`) lets the two copies differ in that state only. Its control
runs with the same parameter.

Both copies start from one arbitrary state, as one chip does at power-up. The
assertions cover every register of the module as well as its ports, so they
form the induction invariant, and smtbmc (yices) proves them by k-induction.

## Running

`make proofs` (in `flow/proofs.mk`) writes the mutants into
`build/proofs/mutants` and runs the three sby files on two processes. A task
that ends with any status but the expected one, including a time-out
(600 s) or an unknown result, fails the target.

| proof | tasks | time on the shared machine |
|---|---|---|
| `lane_verdict` | 5 | 10 to 20 s |
| `lane_front` | 3 | 4 to 8 s |
| `status_tags` | 2 | 85 to 96 s |

Besides the controls, which fail in every run, we saw the proofs fail on
these inputs:

- a survivor task given a control's copy (`drop_tag_always` replaced by
  `drop_tag_load_bit3`, `ready_no_reset` by `occupancy_no_reset`),
- the survivors with an assumption left out (the drop tag compared in every
  cycle, or no assumption on `in_valid`), which shows that they do change the
  slice's own ports,
- `status_tags` with a 20 s time-out (status TIMEOUT).

## Older-first grant of the functional ECO

In revision 2 the bank arbiter can settle a conflict by age. While
`older_first` is set, `sjf_age_compare` compares the sequence numbers of the
two lanes' heads straight from the queues' head flops, and its `lane1_older`
takes the place of the rotating bit
`lane1_first` in the grant. The rotating bit still flips on every conflict. A
compare that is wrong for a few pairs of numbers, or a rotation that drifts
after the mode bit is cleared, can pass a bench run, so we prove the grant
with SymbiYosys.

The proof runs on the patched sources of the ECO. It wires both conflict
queues (`WINDOW` 2 and `SHOWN` 1, popped at the head), the age compare and the
arbiter as `sjf_slice.sv` does, with entries narrowed to the sequence number,
bank request and build flag, since the queue moves every entry bit alike.
Every other input is free: pushes into either queue at any time, room of both
lanes, the insert buffer's `buffer_empty`, `buffer_full` and
`buffer_issue_bank`, `older_first` and `scan_en`. Each lane's candidate is its
head, and the busy banks, the eligibility of both heads and the grant are
rebuilt in the proof from the rules below.

### Properties

| property | holds |
|---|---|
| rule | for valid heads with an even number in lane 0 and an odd one in lane 1, `lane1_older` is set exactly when lane 1's row is the older, row a being older than row b when (seq_b - seq_a) mod 512 is 1 to 255 |
| busy | the proof's busy banks, the banks read in the cycle before by a granted insert whose bank was not busy or by the insert buffer's issue, equal the arbiter's `busy` |
| no conflict | `conflict` is set exactly when both heads are eligible and want the same bank, and without a conflict every eligible lane is granted, in either mode. A head is eligible when its lane has room and it needs no bank, or it is an insert whose bank is not busy or which finds a free slot, or it is a probe row whose bank is not busy while the buffer is empty |
| older first | a conflict with `older_first` set grants the lane with the older row, for rows that sit in their lanes by seq[0] |
| rotation | a conflict with `older_first` at 0 goes to lane 0 if the number of conflicts since reset (in both modes) is even, and to lane 1 if it is odd |
| turn | the proof's count of conflicts (its parity) equals the arbiter's `lane1_first` |

The busy and turn properties are the induction invariants. Without either
the induction starts from states where the proof and the arbiter disagree, and
it fails at depth 16 (UNKNOWN). smtbmc (yices) proves all six by k-induction
with depth 16.

The compare uses bits 8:1 only, which is exact for numbers of two different
lanes. The rule property shows that.

### Assumptions

| assumption | why it holds |
|---|---|
| reset is asserted in the first cycle | The window valids, `busy`, `lane1_first` and the proof's copies of the last two start unknown, and one reset clears them all. |
| the kit's clock gate latches its enable while the clock is low | as in the other proofs (`kit_cells.sv`), with the proof in multiclock mode |

The heads of both lanes are free, so the proof also covers an insert at
lane 0's head against a probe row at lane 1's, which ingress never lets meet
in the slice.

The insert buffer's three outputs take no assumption. The properties hold for
any values of them, including those the buffer never drives, such as
`buffer_empty` and `buffer_full` set together or an issue bank with more than
one bit.

### Running

`make eco-older-first-grant` (in `flow/proofs.mk`) applies the ECO patches into
`ECO_DIR`, copies the proof into `ECO_DIR/older_first_grant` beside the patched
sources and runs five tasks. Each task runs in an sby of its own, because sby
0.68 hangs when several tasks share one run with `-j 2`. When sby stops an engine
early (the induction of a control whose base case failed), the engine's job slot
is not released, so the tasks still waiting never start. After their time-out
the run then waits without end. The controls break the wiring through
parameters of the proof wrapper and must fail.

| task | wrapper parameter | broken wiring | result | time |
|---|---|---|---|---|
| `grant` | none | none | PASS (k-induction) | 1 s |
| `control_bit` | `WRONG_BIT` | both numbers shifted up one bit, so the compare reads bits 7:0 | FAIL, rule, step 3 | under 1 s |
| `control_winner` | `WINNER_INVERTED` | `lane1_older` inverted into the arbiter | FAIL, older first, step 3 | under 1 s |
| `control_entry` | `WRONG_ENTRY` | the compare reads lane 0's head number of the cycle before in place of the current one | FAIL, rule, step 3 | under 1 s |
| `control_mode` | `MODE_IGNORED` | the arbiter sees `older_first` always set | FAIL, rotation, step 3 | under 1 s |

The whole target takes about 5 s on the shared machine. Any status but the
expected one ends the target with an error. We saw that with the turn
property removed (UNKNOWN, the induction fails at depth 16), with a control
given no broken wiring (PASS where FAIL was expected) and with the `grant` task
given a broken wiring (FAIL).

Besides the controls, the `grant` task failed on these broken copies of the
patched sources and of the proof wrapper:

- `sjf_bank_arbiter.sv` with `lane1_first` flipping only on conflicts with
  `older_first` at 0 (turn),
- `sjf_bank_arbiter.sv` with `grant0` withheld by `lane1_wins` when there is
  no conflict (no conflict),
- `sjf_bank_arbiter.sv` with the two modes swapped in `lane1_wins` (rotation),
- `sjf_bank_arbiter.sv` with lane 1's probe rows eligible while the buffer
  holds inserts (no conflict),
- `sjf_bank_arbiter.sv` with an insert to a busy bank held back although the
  buffer has a free slot (no conflict),
- `sjf_bank_arbiter.sv` with the buffer's issue bank left out of `busy` (busy),
- `sjf_age_compare.sv` with the sign taken from bit 6 of `half` rather than
  bit 7 (rule),
- `sjf_age_compare.sv` with the two heads swapped (rule).
