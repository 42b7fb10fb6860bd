.. ===========================================================================
.. 03-release-2.2.rst  Release 2.2 from a clean checkout
.. ===========================================================================

===========================================
03 Release 2.2 from a clean checkout
===========================================

``make signoff NPROC=8`` ran in a fresh clone of commit b476fdc with an
empty build folder and an empty home, started at 06:42. Release 2.1 and
then release 2.2 were built beside the chain of releases 1.0, 1.1 and 2.0.
Release 2.2's ECO started after ``release-2.1-check`` found both of
release 2.1's rebuilt final DEFs equal to their checksums.

.. code-block:: text

   build/r2p1/tree/build/dpt_lane/final.def: OK
   build/r2p1/tree/build/kiewa_dpt/final.def: OK
   SIGNOFF PASS dpt_lane_2p1: 29 passed
   SIGNOFF PASS kiewa_dpt_2p1: 30 passed
   def_compare PASS 0 base or held-layer differences, 84 nets rewired on 9 layers
   spare-eco-toml PASS the committed file matches the ECO
   PASS  record       20 of 20 items passed
   SIGNOFF PASS kiewa_dpt_2p2: 31 passed; not applicable: lock, rebuilt, faults
   handoff PASS 12 sessions read with no unmatched object or unannotated net, worst slack within 5 ps of sign-off on the same layouts
   scan PASS 48 chains shifted, longest 497 flops (limit 500)
   xprop PASS rtl and netlist, no unknown control output after reset
   flat PASS setup and hold in func and shift at slow and fast, lane budgets held
   targets PASS insertion 3.04 ns and skew 0.25 ns at slow, ... kiewa_dpt spares used 25 of 360, flops 4 of 36
   windows PASS lane budgets hold for every arrival inside the published windows

Release 2.2's final DEF is byte for byte that of run 02, and its sign-off
figures are run 02's (setup +0.319 ns, hold +0.078 ns, 227.86 mW, clear
latency 300 ns, 84 nets rerouted), which the record check confirmed. Its
checksum is kept in ``runs/r2p2/release-2.2-final.sha256`` for the next
release.

Release 2.1 ended at 07:32 and release 2.2 at 08:00, both with status 0.
The other chain rebuilt releases 1.0, 1.1 and 2.0 with SIGNOFF PASS on all
six of their configurations and their DEF checks.

.. code-block:: text

   release 1.0 final DEFs PASS, equal to run 10
   release 1.1 final DEFs PASS, equal to ECO run 03
   release 2.0 final DEFs PASS, equal to grade run 02

The whole run ended with status 0 after 7,886 s (131 minutes), with SIGNOFF
PASS on all nine configurations of the five releases and every own check,
hand-off check and report passing. ``make release-bars-2p2`` then passed in
the same clone (``SIGNOFF PASS kiewa_dpt_2p2: 31 passed``). CI in a fresh
clone of commit f221375 with an empty home passed its 7 steps in 623 s.
