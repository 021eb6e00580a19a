023 ECO rounds on the sign-off's extraction
===========================================

With the ECO timed on OpenROAD's extraction (run 022), the routed top starts its ECO at -73.8 ps of setup, and the
rounds took a different course::

    eco: routed top at setup -73.8 ps, hold 6.9 ps, 28 pins over the slew limit
    eco: round 1 at setup 8.9 ps, hold 5.9 ps, 0 pins over the slew limit
    eco: round 2 at setup -13.4 ps, hold -3.0 ps
    eco: round 3 at setup -8.0 ps, hold 8.7 ps

Every round's patched routes left markers, and every signal net was then routed again, which moves the whole top's
slack by 20 ps or more either way. The markers were all Open, on port nets that no repair had touched (592 in the
first round: ``rf_rdata``, ``ld_data``, ``res_data`` and others). Trials on the routed top of this run, each from the
same database:

.. list-table::
   :header-rows: 1

   * - trial
     - Open markers after the first patched route
   * - detailed route of the routed top again, with and without an incremental global route, fill taken out and
       put back, and detailed placement
     - 0
   * - 857 internal nets' wires destroyed, incremental global route, detailed route
     - 1,209, port nets among them
   * - the same with the 3,054 port nets' wires destroyed too
     - 0
   * - ECO round with the decaps kept in place
     - legalization failed: 49 um2 of new cells found no room
   * - ECO round with decaps cleared within 2.16 um of new cells (14,139 of them)
     - 592, unchanged
   * - ECO round with the port nets routed again
     - 19; with the nets within 5 um of the markers routed again, 0 after three calls

Routing the port nets again closed the patches, but the first round then ended at -13.2 ps of setup and -16.0 ps
of hold, since the hold-critical scan inputs into the lanes are port nets, and the later rounds needed five and more
calls around the markers. The port nets are therefore not routed again, the ECO keeps the full reroute as before,
writes the database of every round and finishes from the best one. A last step per round swaps cells on paths short
of the setup target from LVT to SLVT in place, which keeps every wire. On the database of the first round above it
swapped 52 cells and took setup from +8.9 to +12.6 ps, with hold unchanged. The resizer's own Vt-swap sequence was
tried first and stopped the run, because it also inserted a hold buffer and removed that net's wires; the ECO's
check that only masters change caught it.
