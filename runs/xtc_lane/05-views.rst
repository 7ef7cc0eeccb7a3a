Views for the top
=================

The lane was rebuilt once more because its RTL changed again, and the views for the top were written from this placed database. The abstract comes from ``write_abstract_lef -bloat_occupied_layers`` and the Liberty models from ``write_timing_model``, each corner (SS, TT, FF) in an openroad session of its own with only that corner's LVT and SLVT libraries loaded, and with the functional constraints read without their driving cell. The clock-to-output of ``grad_valid`` into the smallest load is 105.2 ps in the SS model and 53.5 ps in the FF model, so the corners did not mix.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous run
     - This run
   * - Cells placed
     - 49,076
     - 49,261
   * - Utilization placed
     - 78.1%
     - 78.5%
   * - WNS / TNS at SS (ps)
     - -183.2 / -236,030
     - -210.7 / -252,945
   * - SLVT share placed
     - 5.5%
     - 4.5%

These views are estimates. They come from a placed lane with ideal clocks and placement parasitics, before its clock tree and routing, and the lane still misses setup by 211 ps. The models hold the functional mode only, so the top's shift mode has no lane model yet.
