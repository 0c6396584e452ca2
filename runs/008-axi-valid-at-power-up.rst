AXI valid outputs at power-up
=============================

The sign-off gate-level simulation (check gatesim, run final-1) failed every bench run on both netlists when the
flops started at random or at all ones::

    BENCH ERROR at 17.335 ns, core cycle 19: AXI bvalid without an accepted write address and data beat
    BENCH ERROR at 17.335 ns, core cycle 19: AXI rvalid without an accepted read address
    BENCH ERROR at 19.113 ns, core cycle 21: AXI write response dropped or changed before its handshake

The AXI slave clears bvalid and rvalid synchronously while its reset synchronizer says the slave is down. The divider
that makes cfg_clk is held by the core reset, so while both resets are asserted cfg_clk has no edge, and the two
flops keep their power-up state. The master then sees a response valid until the first cfg_clk edge after the
reset. The RTL bench starts every flop at zero, so it never showed this.

The fix masks both valid outputs with the slave's reset synchronizer output, as the ready outputs already were.
This is an RTL change after freeze, made for a failing test. The bench (11 runs) and the four-state check pass on the
changed RTL. The layout of run final-1 is from the RTL before the change, so its gate-level runs still fail, and the
next full pass carries the fix.

Not done here: a bench run that starts the RTL from random flop values, which would have caught this before layout.
