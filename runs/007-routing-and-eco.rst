Detailed routing and the first ECO attempts
===========================================

Routing
-------

Run route-3 routed the cts-3 database of the second full pass on 14 threads in 7,209 s, most of it in detailed
routing. Global routing had no overflow (20.5% of the resources used). The router's markers went from 23,536 after
the first iteration to 3,429, 2,539 and 16, and to none at the end. No pin was unreachable, so the macro placement on
the M4 tracks and the rail via stacks kept off the pin edges hold for every SRAM. check_antennas found nothing, as
expected with a technology LEF that states no antenna rules.

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4  ...
    eolKeepOut           0      0   7479      0    868      0    452       (first iteration)
    Recheck             12      0   3743      0   2560      0    591
    Total wire length = 487327 um.
    Total number of vias = 704654.

The routed design was timed with extracted parasitics, one corner per session, before any repair.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Before routing (cts-3, estimated)
     - Routed (route-3, extracted)
   * - setup WNS at SS
     - -0.1 ps
     - -120.6 ps (TNS -6,299 ps)
   * - hold WNS at FF
     - +9.8 ps
     - -40.9 ps

The worst setup path runs from ``u_replay_ring.st5_hit[1]`` to ``resend_desc[83]``. Its capture clock arrives 94 ps
before its launch clock at SS (256.6 against 350.3 ps, with the 5% derates), and two routed nets on x1 gates in RVT
reach 251 and 375 ps of slew. The skew comes from the clock balance's 60 ps window plus OCV on branches that share
little, and the slew from long nets that placement estimates had underrated.

ECO attempts
------------

The ECO stage (flow/eco.tcl) extracts the routed design, repairs slew, setup at SS and hold at FF in one session,
legalises only new and resized cells, and reroutes only the nets whose pins changed. Neither attempt reached a
routed result.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Change
     - Result
   * - eco-1
     - as written
     - stopped in repair_timing with RSZ-0074: the resizer estimates changed nets from global routes, and a fresh
       session has none
   * - eco-2
     - a full global route ahead of the incremental session, and repair_design first
     - the repair met setup (+1.0 ps) and hold (+5.0 ps) before legalisation, with 1,652 new cells and 75 resized,
       and 1,724 nets were to be routed again. The detailed router then took every net as new (track assignment of
       all 520,000 wires) and reported 856,634 markers at 30% of its first iteration. It was stopped.

The full global route gave every net new guides, which is the likely reason the router started over, but this was not
checked. A third attempt would keep the route stage's global routes for the resizer instead, or estimate the changed
nets from placement. Until one works, the flow passes the routed design through the ECO stage (ECO_REPAIR = 0), so
the final views carry the routed timing above.

Final views
-----------

The first final stage stopped Yosys in the sign-off run: a delay buffer of the outbound lanes and its net share the name
``tx0_fclk_delay0``, which Verilog reads as one object. The final stage now renames such nets. The sign-off grid check
then found 147 outbound lane scan buffers with their supply pins on no net, because global_connect skips cells held
don't-touch. The final stage now ties them and stops if any supply pin is left open.
