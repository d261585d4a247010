Routed stages timed at the corners' RC
======================================

Sign-off measured -0.341 ns of setup on the top's auditor walk (run 016) where the flow's own report on the same database said +0.142 ns. We compared the two sessions on the final databases of both levels (top of run 015, bank of run 014) and found three differences, all on the flow's side.

Sign-off extracts once at nominal RC with the platform's rules and writes one SPEF per corner that differs from the nominal one only in its capacitance unit::

    slow_1p08V_125C.spef   *C_UNIT 1.12 PF
    typ_1p20V_25C.spef     *C_UNIT 1 PF
    fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

Resistance stays nominal. Sign-off also sets the kit's via resistances before it extracts (the database holds a tenth of them, from the platform's RC settings), but this changes no byte of the SPEF. The flow read its nominal SPEF into both corners, so the slow corner saw 12% too little wire capacitance and the fast corner 12% too much.

The cells were read from a different Liberty. Sign-off takes the platform's copy (revision 0.1.3), the flow took the kit's own under ``libs.ref`` (revision 0.1.4), which is about 1.3% slower on the auditor walk (data path 9.687 ns against 9.559 ns). The last difference is in the port budgets, which count from the register nearest the mean clock arrival when the SDC is read. The flow read the SDC before any SPEF, so on the bank the reference register of ``inj_arm`` arrived 56 ps earlier than the one sign-off picks (2.342 ns against 2.398 ns).

The route, ECO and final stages now extract once, write ``<stage>.spef`` at nominal and ``<stage>_slow.spef`` and ``<stage>_fast.spef`` with the capacitance unit scaled, and read each into its corner. The corner views read the platform's cell Liberty, and the SDC is read after the SPEF (and the SPEF once more after the SDC, as sign-off does). The ECO decides on the slow corner's setup. The slow and fast SPEF that the final stage writes are the same as sign-off's apart from the date and the escaping of hierarchical names.

Flow against sign-off
---------------------

The final stage was run again on copies of each level's ECO database. Each column adds one fix to the one before (ns, functional mode):

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Figure
     - Flow before
     - RC per corner
     - Platform Liberty
     - SDC after SPEF
     - Sign-off
   * - Top, slow setup
     - +0.142
     - -0.499
     - -0.341
     - -0.341
     - -0.341 (run 016)
   * - Top, fast hold
     - +0.028
     - +0.002
     - +0.032
     - +0.032
     - +0.032 (run 016)
   * - Bank, slow setup
     - +0.236
     - +0.023
     - +0.094
     - +0.039
     - +0.039 (run 014)
   * - Bank, fast hold
     - +0.024
     - -0.008
     - +0.018
     - +0.018
     - +0.018 (run 014)

With all three fixes the top's setup TNS is -3.682 ns, as in sign-off, and the other figures agree within 3 ps (top slow hold +0.055 against +0.053, fast setup +3.318 against +3.320; bank slow hold +0.166 and fast setup +2.864 in both).

ECO on the slow corner's RC
---------------------------

The new extraction on a copy of the top's routed database (run 015) gives the ECO a worse start than the nominal one did::

    slow: setup -2.400 ns, tns -96.188 ns, hold -0.579 ns
    fast: setup 3.093 ns, tns 0.000 ns, hold -0.138 ns

The old extraction had shown -1.849 ns. The ECO stage ran for 1,234 s at 4 threads. It repaired slews and setup at the slow corner, inserted 315 hold buffers and routed 1,481 nets again, with no DRC or antenna violation left. After its own extraction::

    slow: setup 0.097 ns, tns 0.000 ns, hold 0.042 ns
    fast: setup 3.317 ns, tns 0.000 ns, hold 0.024 ns

The auditor walk (``u_audit/chain[0]`` to ``u_audit/next_cell[4]``) now has +0.249 ns, with its data path 0.59 ns shorter. The worst path is the pointer chase from ``u_nptr/b_data_q[1]`` into the enable of queue 14's head clock gate, at +0.097 ns.

Not checked
-----------

Sign-off has not been run on the ECO's result, because its configuration names the build database, so the figures after the ECO are the flow's. The route stage itself was not run again (only its extraction, on a copy of its database), and neither was the final stage on the new ECO database. During the repair the ECO still times the nets it changes without parasitics (EST-0027), so its own last setup figure (-0.754 ns) means little until the extraction that follows. The ECO ran with an earlier version of the extraction that also set the via resistances; that step was dropped once it proved to change nothing. The synthesis, placement and abstract stages still read the kit's newer cell Liberty, while the clock tree and global routing stages now time with the platform's.
