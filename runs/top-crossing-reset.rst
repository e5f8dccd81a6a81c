Top crossings: the reset synchronizer's bypass
==============================================

Whole sign-off run 6 of the top (run record top-signoff) failed one crossings
item, which stood open with the reading that the check does not follow a gate
that combines two synchronized resets::

  fail reset/rst_tx_n: rst_tx_n to u_bc_fifo.u_core.rd_count[0]: stage 1 of 2
  (u_bc_fifo.u_core.rd_count[0]) must feed one flip-flop of its own clock and nothing else

Cause
-----

The failure was reproduced on the synthesized netlist of that revision. The
bypass of ``reset_sync`` was written as a two-way multiplexer,
``(test_mode & rst_in_n) | (~test_mode & stage2)``, and synthesis mapped 9 of
the 11 synchronizers to an OA222 cell that also carries the consensus term
``rst_in_n & stage2``::

  u_bc_fifo.u_core.u_rd_own_reset._09_  OA222
    A1 = ~test_mode  A2 = rst_tx_n  B1 = test_mode  B2 = stage2  C1 = rst_tx_n  C2 = stage2

The check simplifies each cell on its own pins. With ``test_mode`` held at 0
the consensus term still passes ``rst_tx_n``, so the raw port reached the D
pin of every register reset from such an output. ``rd_count`` takes two of
them and was read as the first stage of a synchronizer. ``tx_reset_stage``
takes one and passed, which is why the combining gate looked like the cause.

Fix
---

The bypass is written as ``stage2 | (test_mode & rst_in_n)``. It has the same
function in every mode, because ``stage2`` is low while the port is, and all
11 instances map to AO21 with the raw port behind ``test_mode``.

=====================================  =====================  ================
netlist                                item reset/rst_tx_n    other crossings
=====================================  =====================  ================
synthesized, multiplexer bypass        fail (stage 1 of 2)    pass
synthesized, OR bypass                 pass                   pass (5 of 5)
placed with scan chains, OR bypass     pass, 22 crossings,    pass
                                       all into synchronizer
                                       stages
=====================================  =====================  ================

The placed check read the previous lane views. ``make formal-fifo`` passed
unchanged (proof 165 s, data 171 s, cover 29 s), and so did every run of the
top testbench, ``r4_bc`` and ``r4_cfg`` included.

A restructure was tried first, in which each half resets only from its own
domain's synchronized reset and learns of its partner's reset as a level
through a two-stage synchronizer. The FIFO proof found real races in it: a
read half that finished a flush on a stale view of the write half's reset and
then dropped entries pushed after it, and a write half that took the answer to
an earlier request for the answer to a new one. Where it held, old entries
could be delivered up to the third read edge after a write reset, against the
first edge today. It was set aside, and the FIFO keeps its proven handshake.
