=====================================================
eco-4: route-7's final stages again with the ECO fix
=====================================================

In route-7's folder, ``flow/eco.tcl`` was replaced by the fixed one of commit 365568c (databases
that keep the routing are written from a fresh copy of ``5_3_fillcell.odb``) and ``make final`` was
run, and make redid only the ECO and the final stage (18 minutes). Sign-off then ran its routing,
drc, lvs and electrical checks alone (``signoff run signoff/txs.toml --only
routing,drc,lvs,electrical --out build/signoff-eco4``, 26 minutes). This is no sign-off, because the
other checks were not run and the folder is not a clean checkout.

The ECO's lines::

    ECO: 0 threshold voltage swaps, 0 nets still over a limit
    ECO: after the swaps setup WNS 30.5 ps, hold WNS 6.8 ps, margins 5 and 2 ps; 0 ports without a buffer
    ECO: 5_4_eco.odb written from 5_3_fillcell.odb with 0 swaps
    ECO: no change
    ECO: done

Sign-off's lines::

    PASS  lvs          7 of 7 items passed, 375 s
    FAIL  electrical   13 of 14 items passed, 708 s
            fail pending/*: nothing fails under the pending row txs:electrical: remove the row
    PASS  drc          3 of 3 items passed, 990 s
    PASS  routing      6 of 6 items passed, 1579 s

.. list-table::
   :header-rows: 1

   * - Check
     - route-7 (ECO wrote its extracted session)
     - eco-4 (ECO writes from a copy)
   * - routing
     - 41,153 violations
     - pass
   * - drc
     - 35,597 markers in 4 rules, 25 wires missing from the GDS
     - pass
   * - lvs
     - 25 wires missing from the GDS
     - pass
   * - electrical
     - every item but the stale pending row
     - every item but the stale pending row (the folder held 71f8d70's pending list)

So the 25 wires missing in lvs had the same cause as the DRC markers. What is left is a whole
``make signoff`` of a clean checkout with the fix, which there was no time to run here.
