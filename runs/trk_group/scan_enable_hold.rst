Hold from scan_en in shift mode
===============================

A sign-off run of the timing, layout, logic and deck checks on the layout of
the changed RTL (160 um tree buffer spacing) passed every check of the layout.
Its worst hold slack was in shift mode at the fast corner, on a path that the
flow had never timed:

::

    Startpoint: scan_en (input port clocked by tclk)
    Endpoint: u_slot_ctrl.config_data_q[1]$_DFFE_PN0P_
    0.8106 v input external delay
    0.8723 v scan_en_input3796/X (sg13g2_buf_2)
    0.8746 v u_slot_ctrl.config_data_q[1]$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)
    0.8431   data required time
    0.0315   slack (MET)

The functional constraints hold ``scan_en`` at 0 by case analysis, so in the
flow's sessions nothing starts at that port, and the scan data pins are
switched off as well. Sign-off times shift mode with ``scan_en`` at 1 and a
least input delay of 0 from the mean clock arrival, where the path from the
port's buffer to the nearest scan enable pins is only 60 ps long.

Fix
---

The clock tree and global route stages now free ``scan_en`` after reading the
functional constraints and give it shift mode's least input delay, so the hold
repair sees the paths from ``scan_en`` and along the scan chains too. The
sign-off modes are unchanged. On the layout with the 250 um spacing, which
was built at the same time, the flow's own report of shift mode at the fast
corner and the functional figures changed as follows, at nominal RC:

================================== ============ ============
figure                             before       after
================================== ============ ============
hold slack, shift, fast (ns)       not timed    +0.076
hold slack, func, fast (ns)        +0.048       +0.076
setup slack, func, slow (ns)       +0.723       +0.594
================================== ============ ============

The sign-off figures of this layout are those of run 7 in the runs table.
