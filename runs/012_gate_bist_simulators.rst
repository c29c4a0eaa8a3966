Gate-level BIST in two simulators
=================================

``make bist-gate`` runs memory BIST of all six SRAMs through the TAP on the
routed top (``final.v``, md5 ``854fc287``) with the eight routed tiles
(``12_final.v``, md5 ``c72ff200``), the kit's Verilog cell models without
their timing blocks and the bench's SRAM models. In the project's simulator
it passes::

    bist gate: SRAM 2: done after 6 polls, within 3224 core cycles, fail 0, run of SRAM 2
    bist gate: 39774 core cycles, 0 errors

The same bench, netlists and models built in Verilator, with timing enabled
and random start values, run the same number of cycles but set fail in every
SRAM::

    bist gate: SRAM 2: done after 6 polls, within 3224 core cycles, fail 1, run of SRAM 2
    bist gate: 39774 core cycles, 6 errors
    bist gate: failed SRAMs: 0 1 2 3 4 5

The build takes 26 minutes and the run 30 seconds. The result is the same
with every start value tried (all zero, and random values from the default
seed and from seeds 7 and 123), so X start values play no part. The bench
file, its plusargs and the SRAM models are the same files in both
simulators. The top from before each SRAM
got a clock buffer of its own (md5 ``5a63c6c0``), whose SRAMs sat on a
register leaf net, fails in the same way, so the clock tree's shape is not
the cause either.

Tracing the top
---------------

For the trace, the bench was wrapped in a top that adds a probe. The probe
prints the BIST controller's registers (state, element, count, the SRAM bus,
check and compare flags, the first 32 mismatch bits) at every falling edge of
``clk_core``. A copy of each SRAM model prints the pins that it samples
inside its own clocked block. Both simulators ran this build on both tops.
All four runs pass, and for SRAM 2 every access saw the bus registers'
values from before the clock edge:

.. list-table::
   :header-rows: 1

   * - Build
     - Top
     - SRAMs failed
     - Accesses of SRAM 2 that saw pre-edge values
   * - project's simulator, traced
     - current
     - none
     - 2,561 of 2,561
   * - Verilator, traced
     - current
     - none
     - 2,560 of 2,560
   * - Verilator, traced
     - before the SRAM clock buffers
     - none
     - 2,560 of 2,560
   * - Verilator, plain bench
     - current
     - 0 to 5
     - not traced
   * - Verilator, plain bench
     - before the SRAM clock buffers
     - 0 to 5
     - not traced

The first failing access could not be found on the full top, because the
instrumentation alone removes the failure. A failure that comes and goes
with changes that have no logic in them points to the order in which the
simulator evaluates processes at one time step, not to the design.

Reduced case
------------

A small bench shows the mechanism. Three clock buffers drive eleven
``SDFHx1`` registers, whose outputs drive an unchanged bench SRAM model
through inverters, and a twelfth register captures the read data. The bench
writes addresses 0 to 7 with alternating data, then reads them back. The
project's simulator reads every word correctly. Verilator loses the read of
address 7, issued in the cycle in which ``ce`` falls, and keeps the previous
word on the data output:

.. list-table::
   :header-rows: 1

   * - Falling edge after the read of address 7
     - ``ce`` at the pin
     - ``rd_out[0]``
   * - project's simulator
     - 0
     - 1 (address 7)
   * - Verilator
     - 0
     - 0 (still address 6)

The SRAM clock on its own buffer and on the registers' leaf net give the same
result. Verilator's generated C++ shows why:

* It compiles the kit's register table into a process on any edge of the
  register's clock that, while the clock is high, writes the register's
  output net in place. The update is not deferred, as a non-blocking
  assignment would be.
* It folds the buffer chain into plain assignments, so the registers and the
  SRAM wake on the same root clock edge, at any depth of the tree.
* It splits the SRAM model's clocked block and reads ``ce_in`` straight from
  the register's output net, with the inverter inlined. In the generated
  order the register's process runs before it, so the read part of the SRAM
  sees ``ce`` from after the edge and drops the read.

Which pins are read this way depends on how Verilator inlines each net, so
any edit to the bench or the models can reorder it. A copy of the SRAM model
that passes its pins through one more continuous assignment, as the traced
model does, passes in the reduced case. This explains why the traced top
passes.

Why the other runs pass
-----------------------

The project's simulator evaluates the table on the clock event and applies
the new output as a later update, so a process woken by the same edge reads
the value from before the edge. The trace above shows this for every access.
Sign-off's gate simulation builds the registers from Liberty instead of from
the kit's tables, so this form of the race does not arise there. That check
passes on the current top. Its generated code was not read here.

The race exists only in zero-delay simulation. In the layout, the SRAM pins'
setup and hold against the SRAM clock are timed by sign-off with extracted
parasitics, and no run showed a timing or X fault in the design.

Outcome
-------

No bench change was made. Sampling the SRAM pins at the falling edge before
the clock, or passing them through one more assignment, passes in the
reduced case. It would only move Verilator's order for this model, and
Verilator itself keeps the kit's registers racy. A direct Verilator run with
the kit's Verilog cell models stays a listed miss, whose cause is Verilator's
handling of the kit's sequential tables. The gate-level BIST evidence is
``make bist-gate`` and sign-off's own gate simulation.

Not checked
-----------

* The first differing access, pin and register on the full top. It could not
  be traced without removing the failure.
* A full-top Verilator run with only the SRAM pins moved through one more
  assignment. Only the reduced case ran that way.
* The stuck-bit runs of ``make bist-gate-test`` under Verilator, and any
  TCK offset other than the bench's default of 7.3 ns.
* How sign-off's gate simulation builds its registers. It was not inspected.
