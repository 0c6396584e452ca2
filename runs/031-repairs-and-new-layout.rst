Release 1.2 in the sources, three RTL repairs and one new layout (runs final-19 and final-20)
=============================================================================================

Release 1.2's function (clear-on-read counters, ID 0x4C524502) was an ECO on the release 1.1 layout whose routing
left corner-spacing markers (runs/029). Three RTL faults then had to be repaired through a layout as well, so we folded
eco/rtl.patch and eco/tb.patch into rtl/ and tests/ (8b4d294), made the repairs there and built one new layout from
synthesis. The ECO's scripts, patches and configuration stay in eco/ outside the build and CI; they run at d33db26.

The faults and their repairs
----------------------------

Replay free through the indirect access. A write to target 2 cleared the occupied flag of the addressed bank and set
whatever the entry held by then (st5_clear for OP_IND). Between software's tag read and its free, an ACK can re-arm a
waiting descriptor D whose retry moves the entry K that software read into another place and writes D where K was.
The free then took D, whose later PULL counted as stale, and K stayed held. A first repair (57d18f6) freed the place
only while it held the connection and PSN written into IND_DATA; that left D held but dropped the free of K when the
relocation went first. The repair kept (0751d64) looks the named key up in its four places, as an ACK does: the
stage-2 sets of a write come from the key in IND_DATA, every bank is read, and stage 5 clears the bank that hits. K
is freed wherever it is, and D stays.

AXI slave at a reset edge. core_up and slave_up, the outputs of the slave's two reset synchronizers, fall at any
instant and fed many of the slave's flops directly (req_valid_q, req_write_q, write_sent_q, read_sent_q and the ready
flops), both as data and, for slave_up, as their synchronous reset. A fall inside an edge's setup window could leave
those flops apart: a write with write_sent_q at 1 and req_valid_q at 0 was never made nor answered, and at a cfg
reset a read of ar_addr_q that the slave never issued could be made. The slave now takes each into a cfg_clk flop
(core_up_q, slave_up_q) and uses core_up | core_up_q and slave_up | slave_up_q, so that a fall reaches its decisions
one edge late and the synchronous release at once. The ready outputs are the ready flops as the handshakes use them,
masked by core_active rather than the raw core_up, so the master and the slave agree at every edge. The raw slave_up
still masks the outputs at a cfg reset and before cfg_clk first runs.

The same structure was searched for elsewhere. The divider flop and the cfg_phase flop took core_rst_n, which falls
at any instant, as a synchronous reset whose value changes their next state in cycles with cfg_phase at 0, so the
divider that makes cfg_clk could go metastable. They now take the assertion one core_clk edge late through core_rst_q
(phase_rst_n = core_rst_n | core_rst_q), and every assertion of rst_core_n is followed by one cfg_clk edge. The FIFO
write side no longer takes write_rst_n as data, since it clears the pointers and the drop count asynchronously. The
rx capture path still takes capture_rst_n as data, because the interface discards the record held in the capture
flops when rst_rxN_n falls: a fall inside the setup window of the next rx_fclkN edge can leave that one record written
or counted as a drop, and by the order of the two synchronizers the core side never reads it before the lane clear.
A flop copy there would write that record one edge late, which the bench's lane reset test rejects, and a write stage
would add a lane cycle to the trim-to-pull latency; neither was taken. Every other core flop takes core_rst_n as its
synchronous reset, and a disagreement at the edge where it falls is overwritten at the next edge, since the reset
lasts at least two.

Core reset at a cfg_clk edge. The registers reset resp_valid_q and init_seen_q at any core_clk edge, a cfg_clk edge
included, so zero-delay RTL answered a read made just before a core reset with 0 where the gates, whose hold check
lets the cfg_clk flops take the old value, answered the register's value. Both flops now take the reset only between
cfg_clk edges, and a response given before the cfg_clk edge that follows the assertion is returned.

Tests
-----

Each repair has a test that fails on the release 1.2 RTL and passes on the repaired RTL; the bench was written by
someone other than the RTL's author, from the specification and the failing cases.

* replay run, section of an indirect free against a relocation: the ring filled to 1,012 descriptors, D waiting, a
  tag read of K, the ACK of X, and the free of K made one cycle later in each of ten trials. Every trial requires D
  held (its PULL resent), K freed (its PULL stale, found at none of its places) and X's place free; 7 of the 10 trials
  have the relocation ahead of the free. On the release 1.2 RTL: "free trial 3: K ... still held ... after its free"
  and "reads ... after the free of K, expected D", 39 errors. Also frees with a key that the ring does not hold, with
  IND_ADDR at another entry, and of a descriptor waiting in the input buffer (nothing freed).
* reset_core run, a read of ID whose core reset begins at the cfg_clk edge after the core side made it: answered
  4C524502. On the release 1.2 RTL: "answered 00000000, expected 4c524502". The read whose reset comes before the
  access is answered with data 0 on both.
* ``make bench-reset-edge`` (tests/lre_reset_edge_tb.sv), a bench of its own because it sets flops inside the slave,
  which the sign-off bench may not: a shadow copy of lre_axi_slave takes the design slave's inputs with its reset
  falling 300 ps before the handover edge while the design's falls 100 ps after it. Every decision flop must agree
  between the two; with the flop that the early fall set copied into the design, a write handed over at a core reset
  must be answered and the channels open again, and one handed over at a cfg reset must make no core-side read (a
  clear-on-read DESCRIPTORS_WRITTEN keeps its count). On the release 1.2 RTL: "flops that took the raw reset:
  arready_q write_sent_q req_valid_q req_write_q" and "write handed over at the core reset never answered".
* Six [[fault]] entries in signoff/lre.toml plant the three faults back (tests/faults) and the three clear-on-read
  faults of release 1.2; sign-off's faults check caught 6 of 6.

Function sign-off at 2523efa (``--only lock,design,bench,mutants,coverage``): mutants 28 of 30 and 17 of 20 in
control, coverage 99.65% of lines and 98.37% of branches. Survivors 9, 23, 99, 100 and 102 are those that runs/014
explains. ``make bench-random`` passed 11 of 11 runs from every start, and ``.ci/run`` passed 9 of 9 at e9544d1
with an empty HOME in 1,287 s.

Weaknesses found on the way and left as they are:

* A descriptor write issued in the three cycles after an ACK that frees one of its places can count in
  SET_FULL_WAITS although it is written at once, and RELOCATIONS can count a move that was not needed (interface,
  Meeting points, now states it).
* With ACKs and descriptors interleaved, a scratch measurement outside the bench gave sustained PULL rates up to 12%
  below min(1 - 2w, 1 - p/2), so the specification's send-side conditions are necessary but not sufficient there.
  The condition r + 3w/2 <= 1 for PULLs alone matched that measurement.
* The rx capture path keeps capture_rst_n as data, as described above.


The runs
--------

Run final-19 started the flow from an empty build folder at 57d18f6, the repairs with the first replay free (by
place). It was stopped in global routing when the free by key replaced it (placement 884 s, tree 1,221 s; setup after
the tree +0.5 ps at SS).

Run final-20 is ``make grt`` and then ``make final`` from an empty build folder in a fresh clone of 0751d64, whose flow
inputs (rtl/, constraints/, flow/, design.json) are those of every later commit. Beside it ran final-19's last minutes, bench
builds and runs, two function sign-offs (mutants and coverage) and one ``.ci/run``.

::

    stage        time     figures (SS, func)
    synthesis      92 s   16,890 um2 (Yosys area, macros included)
    placement     690 s   57,197 cells with 5,763 taps, 51.9%, setup +9.4 ps
    tree        1,370 s   setup +0.8 ps, lanes balanced (tx0, tx1 setup and hold +1.4 / +1.3 ps)
    global route 3,226 s  70,170 cells, 56.0%, no overflow, setup +27.9 ps after repair, SLVT 9.1%
    detailed route        3 iterations, 1,991 violations left, stopped

The worst setup path at global routing before repair was desc_valid into the clone copies of the input buffer's clock
gate enables (-35.1 ps), which the repair cleared. Detailed routing ran much slower than in release 1.1's runs (3,080 to
3,939 s in all): its first iteration alone took about 40 minutes and left 22,009 violations, against a total of about an
hour before. The three iterations left 22,009, 2,857 and 1,991 violations, and the run was stopped there so that the
work could land. The ECO stage, the final views, sign-off, the own checks and the hand-off views were not run. The next
run is ``make signoff SIGNOFF_FLAGS=--record`` at the release commit, with the detailed router's time and violation
counts compared against release 1.1's before anything is changed.

