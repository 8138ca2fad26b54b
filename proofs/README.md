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
| `lane_verdict` | `sjf_lane_verdict` | `drop_tag_always`, `drop_tag_hold_bit3` | `drop_tag_load_bit3` |
| `lane_front` | `sjf_lane_front`, lanes 0 and 1 | `ready_no_reset` | `occupancy_no_reset` |
| `status_tags` | `sjf_reorder_status`, two copies of the original | none (it proves the first assumption below) | `status_hit_no_valid` |

The mutants stand for these sign-off survivors:

| mutant | sign-off change | drawn at |
|---|---|---|
| `drop_tag_always` | `sjf_lane_verdict.sv:217`, dropped stuck at 1 as the condition of the drop tag load | slice |
| `drop_tag_hold_bit3` | `sjf_lane_verdict.sv:217`, `drop_tag[3]` stuck at 0 at the hold input of the load mux | top (`u_slice3` lane 1) |
| `ready_no_reset` | `sjf_lane_front.sv:78`, `rst_n_q` stuck at 1 in the reset of `in_ready` | slice |

The controls are `drop_tag_load_bit3` (bit 3 of the loaded tag stuck at 0),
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
| `lane_verdict` | 3 | 7 to 17 s |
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

## Age flags of the functional ECO

In revision 2 the bank arbiter takes the age of lane 1's head against each of
lane 0's window entries from flags in flops (`sjf_age_flags`), which are
loaded one cycle ahead through the conflict queues' load selects. A flag that
misses one way in which a window entry or lane 1's head can change would grant
the younger row in some conflict, which a bench run can miss. So we prove with
SymbiYosys that the flags are right in every reachable cycle.

The proof runs on the patched sources of the ECO. It wires both conflict
queues, the flags and the arbiter as the slice does, with entries narrowed to
the sequence number, bank request and build flag, since the queue moves every
entry bit alike. Every other input is free: pushes into either queue at any
time, room of both lanes, write-backs, `older_first` and `scan_en`.

### Properties

| property | holds |
|---|---|
| flags | the flag of every pair of valid slots (four in lane 0, two in lane 1) equals the compare of the two slots' sequence numbers |
| rule | for such a pair with an even number in lane 0 and an odd one in lane 1, the flag is set exactly when lane 1's row is the older (Ansan-SJF plan, Arbiter) |
| grant | a conflict with `older_first` set grants the lane with the older row, for rows that sit in their lanes by seq[0] |

The flags property is the induction invariant, and smtbmc (yices) proves all
three by k-induction.

### Assumptions

| assumption | why it holds |
|---|---|
| reset is asserted in the first cycle | The flags and window slots have no reset. After a reset every window slot is empty, and a row enters a slot only through a fill, which loads its flags from a fresh compare. |
| the kit's clock gate latches its enable while the clock is low | as in the other proofs (`kit_cells.sv`), with the proof in multiclock mode |

The compare uses bits 8:1 only, which is exact for numbers of two different
lanes (lane 0 even, lane 1 odd). The rule and grant properties show that.

### Running

`make eco-age-flags` (in `flow/proofs.mk`) applies the ECO patches into
`ECO_DIR`, copies the proof beside the patched sources and runs two tasks.
The `flags` task must pass. The `control` task leaves lane 1's refill out of
the flag update and must fail, which it does at the third step. The flags
task takes about ten seconds, the control about one.

Besides the control, the flags task failed on these broken copies of
`sjf_age_flags.sv` and `sjf_bank_arbiter.sv`: no shift term in lane 0, lane 1's
shift taking its own slot's flag, lane 0's fill taking slot 3's row, no keep
or no fill term for lane 1's next entry, no fill term in lane 0, the head flag
taken from lane 1's next entry, a compare on the wrong bit, and an arbiter that
reads the flags of entries it did not select.
