====================================================
RTL after freeze: the input slice's release register
====================================================

T1's whole sign-off run failed its ``rtl`` check on 16 of 14,759 registers, the input slices' ``u_in_slice*.g_input_side.ready_q`` and ``release_count[1]``.

Cause
=====

Synthesis merged ``release_count[0]`` of each input slice into the top's ``port_reset_n`` register of the same port.
Under the folded synchronous reset both take ``port_core_reset_n`` as their next state, so they are equal from the second clock on, but not from an arbitrary start state.
The RTL model has 14,767 flip-flops and the netlist 14,759; the eight missing ones are ``u_in_slice*.g_input_side.release_count[0]``, and the D input of ``release_count[1]`` reads ``port_reset_n`` in the netlist.
A cut-down synthesis of one slice with its reset synchroniser repeats the merge (``Redirecting output \Q: \u_in_slice0.g_input_side.release_count [0] = \port_reset_n``).
A miter of the RTL cone against the netlist cone, with equal names equal at the start, fails in two cycles from the start state ``port_reset_n = 0``, ``release_count[0] = 1``: ``release_count[1]`` differs in the first cycle and ``ready_q`` in the second.
With ``release_count[0] == port_reset_n`` assumed at the start, k-induction proves the five registers equal.

The analysis ruled out the partition's combinational ``in_ready`` (both sides see the same macro outputs) and the scan stitching (``ready_q`` has no scan fan-in in func).

Fix
===

The input slice's register block is kept (``(* keep *)`` in ``rtl/enc_stream_slice.v``), as the top's ``port_reset_n`` and the reset synchronisers already are.
Synthesis now gives 14,767 flip-flops at the top; the partition's netlist is byte for byte the same.
Behaviour is unchanged: ``in_ready`` still rises three edges after reset, and the benches need no change.
The whole sign-off run on a layout with this netlist has not run yet, so the ``rtl`` check's verdict is still to be seen.
