Bench figures and mutants
=========================

signoff run --only lock,design,bench,mutants on ca7d13b: lock, design and bench pass (11 runs, about 35 s together),
and mutants pass with 27 of 30 caught over all modules and 17 of 20 in control logic, against bars of 26 and 14.

::

   figures: bench_spread_records_per_cycle=2 bench_single_connection_records_per_cycle=1.998 bench_trim_to_pull_cycles=10

The spread figure was 1.587 before the credit return queues replaced the single merge entries, with lane 1 at 0.59
records per cycle and 270 merge stalls. trim_to_pull_cycles subtracts the lower bound of the FIFO crossing (3 core
cycles), so it never understates the latency.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Change
     - Why no test catches it
   * - 9
     - bit 3 of a bitmap bank 5 word address inverted on the path shared by records and indirect access
     - every access to the bank moves the same way and the sweep clears every word, so the ports see no difference
   * - 23
     - replay bank 1 chip enable stuck at 1
     - adds only reads whose data no output uses before a fresh read
   * - 94
     - bit 17 of the RX0_PULL counter stuck at 0
     - needs 131,072 PULL records, far beyond the bench's 40 s budget
   * - 98
     - an extra read during a bitmap indirect write
     - the read result is never used
   * - 99
     - a pacer bank read flag not reset
     - causes one unused read

Each of these was reasoned from the RTL and the mutant's description, not proved; the mutant run's own set-aside
analysis did not finish on 9, 23, 98 and 99. Earlier survivors (AXI write-data handshake, bitmap indirect access,
the lane 1 send-side queue filling, records during a lane reset, the sweep with a changed default limit, the replay
ring freed by software, indirect access racing an ACK, and a record held in the capture flops at a lane reset) each
gained a test.

Own checks on the RTL
---------------------

The four-state Icarus check (checks/xprop.py) builds since the replay ring's selects were rewritten in 6149bb4, and
passes: no control output is unknown after reset, and desc_ready and the AXI ready outputs are 1 once the sweep has
ended. signoff coverage on ca7d13b gives 99.1% of lines and 97.5% of branches over all runs.
