Configuration reset during a reference write's settle
=====================================================

An accepted ``REFERENCE`` write takes 12 ``clk`` cycles to reach its bank,
and the control unit raises its acknowledge level only at the end of that
settle. Nothing checked what a configuration reset in those cycles does, so
the ``cfg_reset`` run of the top testbench now sweeps one over them: for
each settle cycle from 1 to 12 the reset is asserted in that cycle in
mid-traffic (20 ns pulses at four phases of ``cfg_clk`` against ``clk``, a
read or a write first, and one host-style pulse), and an access is raised
in the first ``cfg_clk`` cycle after the reset ends. Every run of the bench
now also fails on a ``cfg_ack`` with no ``cfg_req``.

Against the RTL as frozen at commit 96d2e8c, settle cycles 2 to 12 passed
and cycle 1 failed::

    ID read returns 00000007, expected 52550124
    TIMEOUT reads 00000189, expected 0000018a

The request of the first access after the reset reached the core on the
settle's last edge, which raised the acknowledge level for the dropped
write. The new access was then blocked by that level, and the host saw it
acknowledged without being performed. With ``cfg_clk`` at 60 ns the same
edge raised a lone ``cfg_ack`` with no request at all.

The control unit now notes a request that drops during the settle and raises
no acknowledge at its end. The word is still written once, and the next
access is performed and acknowledged like any other, as the interface
specification states (section Register port, table of meetings). This is
the RTL change after freeze, with this run as its reason.

=============================  ===================  ===================
``+test=cfg_reset``            before (96d2e8c)    after (43e2f15)
=============================  ===================  ===================
settle cycles 1 to 12, 50 ns   cycle 1 fails        pass
lone acknowledge, 60 ns        seen                 not seen
other 11 bench runs            pass                 pass
=============================  ===================  ===================

The sweep is folded into the listed ``cfg_reset`` run, since the sign-off
command takes at most 12 bench runs, and runs alone as
``+test=cfg_reset_settle``. Only the listed run at 50 ns is in CI. Two
writes of the same word cannot be told from one, so the bench checks that
the interrupted write was performed or not, not that it was performed
exactly once.
