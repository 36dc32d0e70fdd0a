checks-01: the flow's checks on bad inputs
==========================================

Each of the project's own checks was run once on a bad copy of its input,
in a build folder of its own (``make BUILD=build/negative/...``), with the
slice netlist of slice-a-05. Every run stopped where it should.

=========================  ===========================================================  ======================
run                        bad input                                                    stopped at
=========================  ===========================================================  ======================
check-sdc-unmatched        layout constraints plus a multicycle to ``res_dat[*]``       floorplan
check-sdc-unconstrained    layout constraints without the east output delays            floorplan
check-macro-turned         entry way 0 placed R90                                       macro placement
check-macro-overlap        bank channel of -4 um, so bank 1 overlaps bank 0             macro placement
check-grid-open            power grid without the macro grid                            power grid
check-floorplan-turned     placed DEF with key way 1 turned from S to W (R90)                  ``make check-floorplan``
=========================  ===========================================================  ======================

The messages::

    Constraint matches nothing: get_ports res_dat[*]
    Error: floorplan.tcl, 157 1 object queries in .../unmatched.sdc match nothing

    Warning: There are 68 unconstrained endpoints. res_data[0]
    Error: floorplan.tcl, 157 constraints leave gaps, see .../2_1_check_setup.rpt

    Macro u_exact_match.u_entry_0.u_macro is turned (R90)
    Error: macro_place.tcl, 6 1 macro placement faults

    [ERROR MPL-0041] Couldn't place u_header_buffer.u_bank_1.u_macro. Found overlap with other macros: u_header_buffer.u_bank_0.u_macro.

    [ERROR PSM-0069] Check connectivity failed on VDD.

    FAIL orientation K1: R90, never turned by 90 degrees
    FAIL channel K0-K1: 0.00 um before a pin edge (10 um)
    Floorplan check: 2 items failed

The overlap was caught by the macro placement command before the project's
own macro check ran. The legality check of detailed placement failed for real
in slice-a-01.
