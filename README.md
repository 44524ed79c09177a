# Qiqihar-CFM

Qiqihar-CFM is the consumer-lag conflation merger of a market-data NIC. It
passes 256-bit normalized updates from an AXI4-Stream to the DMA queue of one
consumer, and while that queue is backed up it folds them into 2,048
last-value slots, one for each instrument. When the queue recovers it sends an
opening fence, one conflated record for each dirty instrument in first-dirtied
order and a closing fence, and returns to live traffic. The block is one flat
level, `cfm_top`, on ASAP7 at 1.0625 GHz (941 ps), with eight slot banks in 16
SRAM macros, an elastic buffer in four register files and a dirty FIFO in one
2048 x 39 SRAM.

![cfm_top after placement](doc/images/cfm_top_placed.png)

The design is not signed off. It has been taken through placement, not yet
through the clock tree, routing or GDS. The RTL is not frozen. Timing so far
is with ideal clocks at SS only, and the SRAMs have typical views only, so
every timing figure below is an estimate.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock period, core_clk | 941 ps | placed setup slack +56.6 ps at SS, ideal clocks | place-2, 9fd5668 |
| Placed setup slack | no worse than -47 ps | +56.6 ps | place-2, 9fd5668 |
| Placed hold slack (SS, ideal clocks) | 0 or better | +14.0 ps | place-2, 9fd5668 |
| Utilization at the floorplan | 54% | 53.96% | place-1, 3c24f58 |
| Aspect ratio | 1.3:1, wider than tall | 311.1 x 239.5 um core (1.299) | place-1, 3c24f58 |
| Synthesized cells | about 50,000 (estimate); sign-off bar 150,000 | 107,701 | place-2, 9fd5668 |
| Standard-cell area after placement | estimate 8,000 um2 | 15,954 um2 | place-2, 9fd5668 |
| SLVT share of cells | at most 35% | 3.4% | place-2, 9fd5668 |
| Updates accepted per cycle (bench workload) | at least 1.0 | 1.0 | sign-off bench, 531bbfa |
| Cycles per drained record, half-rate updates | at most 4 | 1.826 | sign-off bench, 531bbfa |
| Live latency, port to port | at most 6 cycles | 6 | sign-off bench, 531bbfa |
| Updates accepted per cycle, one million cycles, uniform keys | 1.0 | 1.000000 | throughput harness, 9fd5668 |
| Mutants caught by the bench | 26 of 30 all, 14 of 20 control | 28 of 30, 17 of 20 | mut3, d9b541d |
| Placed netlist equal to the RTL | equivalent | equivalent | place-2, 9fd5668 |
| Insertion delay, skew schedule, hold buffers, IR drop, DRC, LVS | see the specification | not run yet | |

The figures in this table come from the runs named in runs/.

## Open items

- Clock tree, skew schedule, routing, GDS, the corners TT and FF, power, IR
  drop, DRC and LVS have not been run, nor have the project's own scripts
  for insertion delay, port skew and hold-buffer area. The RTL is not frozen.
- The cell count (107,701) is about twice the plan's estimate, because every
  bank keeps four in-flight entries of 256 bits; four banks, nearer 50,000
  cells, miss the one-update-per-cycle acceptance (runs/bank_count.rst).
- Two drawn mutants survive, and neither changes an output at the ports
  (runs/mutants.rst).
- The RTL assertion on the dirty count fails from a random register start
  before the first reset; sign-off's RTL runs start from zero and its
  netlist runs carry no assertions, so no check sees it, but the assertion
  should be off until a reset has completed.
- Equivalence is proved with RTL unknowns taken as don't-care, because the
  reference reader reports an unknown constant in cfm_top that has not been
  traced to its source.

## Use

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed in tools/README.rst (synthesis, the router, the simulator and
equivalence checking, with OpenROAD-flow-scripts, Verilator, Yosys and
rumur).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: function sign-off groups (lock, design, bench, mutants), the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, the floorplan check and the four-state simulation, each with its bad case |
| `make synth`, `make floorplan`, `make place` | synthesis and the flow through placement into build/ |
| `make equivalence` | the placed netlist against the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make function` | the function sign-off groups |
| `make four-state` | the register and reset runs in four-state simulation, failing on any unknown control output |
| `make model` | the protocol models, outside CI |
| `tests/throughput/run.sh` | one million cycles of full-rate updates, outside CI |

build/ is where every result goes, and everything in it is rebuilt by make
from the committed files.

## Documents

- doc/specification.rst: the plan, with units, clocking, budgets and floorplan
- doc/interface.rst: ports, records, states, registers and resets
- doc/microarchitecture.rst, doc/edge_units.rst, doc/registers_and_crossings.rst: the units as built
- doc/protocol_models.rst: the protocol models and what they found
- doc/verification.rst: the testbench's runs
- doc/design_review.rst: the review of the plan
- doc/integration.rst: notes for the NIC top level
- runs/: the run table and the records of runs that decided something
