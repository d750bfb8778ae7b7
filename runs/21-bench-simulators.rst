Bench figures in two simulators
===============================

The throughput figure of the sign-off bench and the record totals of the
revision bench differ between the project's simulator and the sign-off
command's runs, for the same RTL, bench and plusargs. The sign-off bench
was built without probes, from the files that ``design.json`` lists, in the
project's simulator (``--x-initial unique``, kit cell models, the macro
models), and run with ``+test=workload +period_ns=1.176`` as the command
runs it. The command's figures come from its run of commit 02eb8a3 for the
late change (``build/signoff/foehn_dec_eco/bench`` and ``coverage``).

.. list-table::
   :header-rows: 1

   * - run
     - project's simulator
     - sign-off command
   * - workload, relaxations a cycle
     - 1.647
     - 1.622
   * - workload, cycles
     - 23,138
     - 23,319
   * - workload, evictions
     - 1,720
     - 1,803
   * - records test, cycles
     - 5,810
     - 5,826
   * - revision bench utterance_lines, records compared
     - 222
     - 167
   * - revision bench resets, records compared
     - 453
     - 469
   * - revision bench base_change, records compared
     - 347
     - 336
   * - revision bench stream_credit, records compared
     - 87
     - 104

Every run passes in both. The probes play no part, since the plain bench
gives the same 1.647 as the bench with probes. Neither the simulator's seed
(``+verilator+seed+1``, as the command passes it) nor random register
values at the start changed the project's counts. The project's simulator
warns of a race in the locked score source's block on the falling edge
(line 106), in the build log excerpt kept with the tools' notes.

The score source, the arc memory and both benches' monitors run on the
falling edge and share values set there by blocking assignments, so which
block reads the new value is left to the simulator, and the stimulus
reaches the design some cycles apart. Delaying the score source's block by
``#0`` in a scratch copy left the project's counts unchanged, and the
simulator then warned of the same race in the arc memory's block. Which
read gives the command's figures was not traced further. The score source
and arc memory are locked files, so the race stays, and the command's
figures are the ones judged.
