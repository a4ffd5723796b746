003 Bus fence regression
========================

The first version of the fence step broke timing. Setup repair ended at
+18.9 ps, but the final legalization moved one cell by 119.8 um and the run
closed at -337.0 ps (TNS -2,972.8 ps). The worst path began at a north-row
flop whose output now drove a long wire::

  u_bus.north_row[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  35.8 fF  456.5 ps slew
  _195241_/Y (INVx5_ASAP7_75t_L)                      31.3 fF
  -147.1   slack (VIOLATED)

The inverter ``_195241_`` between the north and middle rows had correctly
joined the bus group, but the step that moves a port buffer to its pin also
looked at the supply nets, found the VDD pin on M9 and moved the inverter to
x 131.5 um, y 1.35 um. The step now skips supply nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fix
     - After the fix
   * - WNS
     - -337.0 ps
     - +26.6 ps
   * - TNS
     - -2,972.8 ps
     - 0
   * - largest move in the final legalization
     - 119.8 um
     - 0.4 um

The same run showed that the scan enable reaches the scan flops through a
buffer tree of up to 22 levels, with inverter pairs in it, so the floorplan
check follows buffers and inverter pairs from each scan enable pin to the
``scan_en`` port.
