top-place-1: test-start path across both bands
===============================================

The first placement of the top closed at WNS -106 ps and TNS -1,520 ps at SS,
against a goal of about -47 ps. The tile had closed at -2.8 ps in
tile-place-1, so the problem was the top's own logic.

The worst path ran from the map register in the column remap through the
free-column check and the test-start logic into the tested-column register::

    Startpoint: u_remap/map[1]$_DFFE_PP_
    Endpoint: u_test/test_column[2]$_SDFFE_PN0P_
       ... u_remap/_2330_/Y (OA211x2_ASAP7_75t_SL)   486.0
       ... wire7889/Y (BUFx12f_ASAP7_75t_R)          761.0
       ... wire7888/Y (BUFx12f_ASAP7_75t_R)          911.8
                             -106.0   slack (VIOLATED)

``test_column`` fed both the ``test_sel`` registers in the north band and the
``sig_byte`` select in the south band, so the placer put it in the south band
and 170 um of wire came after a 16-stage cone. The next path (-17 ps) went
from the descriptor queue through the dispatch logic to the expected signature
in ``core_regs``, 200 um away in the west zone.

We gave the signature select a copy of the tested column that is loaded one
cycle late (the select is used some 270 cycles into the test), and registered
the pattern dispatch before ``core_regs``. The loader's pending count rises in
the dispatch's next cycle as well, so a signature written in that cycle is
still dropped and the dispatch wins, as the interface requires. All twelve
bench runs passed on the changed RTL.

.. list-table::
   :header-rows: 1

   * - 
     - top-place-1
     - top-place-2
   * - WNS
     - -106.0 ps
     - -19.2 ps
   * - TNS
     - -1,520 ps
     - -170 ps
   * - worst endpoint
     - ``u_test/test_column[2]``
     - ``u_core_regs/test_pass_count[16]``

Still open after top-place-2: the test pass counter path (-19 ps, the 64-bit
signature compare feeding a 32-bit increment), and slew misses of up to 35 ps
on the activation distribution drivers in ``u_feeder``, which reach all eight
tiles across about 370 um. Both are for repair after the clock tree or a
register copy per half of the die.
