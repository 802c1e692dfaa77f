TDO pad load
============

The electrical check of the whole run ``so_full4`` reports one pin over a limit, in every mode and corner::

    capacitance/func/slow_1p08V_125C  1 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.025e+04 fF (at most 1e+04)
    capacitance/func/typ_1p20V_25C    1 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.024e+04 fF (at most 1e+04)

The pending row had put the 0.25 pF above the board load down to the bond pad. The timing tool, reading the routed layout and the sign-off parasitics of ``so_full4`` with the functional constraints (``report_net`` and ``report_checks -to [get_ports jtag_tdo]``), shows otherwise::

    Net jtag_tdo
     Pin capacitance: 10.2470-10.2505
     Wire capacitance: 0.0000
    Driver pins
     u_pad_jtag_tdo.u_cell/pad tristate (sg13g2_IOPadTriOut16mA) 0.2470-0.2505
    Load pins
     IO_BOND_u_pad_jtag_tdo.u_cell/pad input (bondpad_70x70)
     jtag_tdo output port pin 10.0000

The figure is the specification's 10 pF board load, set on the port, plus the Liberty capacitance of the pad cell's own output pin (0.2470 pF falling and 0.2505 pF rising at the slow corner, 0.2488 pF on average). The net has no wire, since the port sits on the pad cell's pin, and the bond pad's pin adds nothing. The same sum gives 10.24 pF at the typical corner and 10.23 pF at the fast corner.

The delay tables of every tristate and bidirectional pad in the kit end at 10 pF, and each cell adds its own pin capacitance on top of the board load:

.. list-table::
   :header-rows: 1

   * - pad cell
     - pad pin capacitance at slow
     - load at 10 pF on the board
   * - ``sg13g2_IOPadTriOut4mA``
     - 0.166 pF
     - 10.17 pF
   * - ``sg13g2_IOPadTriOut16mA`` (used)
     - 0.249 pF
     - 10.25 pF
   * - ``sg13g2_IOPadTriOut30mA``
     - 0.345 pF
     - 10.34 pF
   * - ``sg13g2_IOPadInOut4mA``, ``16mA``, ``30mA``
     - 0.190, 0.272, 0.366 pF
     - 10.19 to 10.37 pF

TDO must be a tristate output, so no pad of the kit carries the board load inside its tables, and the row stays with this cause. The 16 mA pad is kept: the 4 mA pad would lie 0.08 pF closer to the table's edge with a quarter of the drive.

At that load the timing tool reads, at the slow corner in the functional mode (TDO changes on the falling edge of the 25 MHz TCK and is budgeted 8 ns before the next rising edge)::

     Cap     Slew    Delay     Time   Description
   0.066    0.423    0.560   21.918 ^ u_core.u_jtag_tap.tdo_enable_reg$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
  10.250    3.831    4.731   26.662 ^ u_pad_jtag_tdo.u_cell/pad (sg13g2_IOPadTriOut16mA)
                              5.088   slack (MET)

The pad delay is 4.73 ns, 5.30 ns from the register's clock pin, and the setup slack is +5.09 ns. At the fast corner the pad delay is 2.04 ns with +8.92 ns of setup slack, and the hold slack is +23.6 ns. In the scan modes the TAP is held in reset and TDO does not toggle. The extra 0.25 pF lies 2.5% beyond the last table point, which the timing tool extrapolates.
