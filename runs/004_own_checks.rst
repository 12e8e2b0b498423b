Own checks on the first routed block
====================================

The project's own checks ran on the routed block of run r01 (commit
f244068): ``make scan_shift``, ``make x_reset`` and ``make stage_slack``.

Scan: the chains traced from the netlist hold 83 flops (chain 0, ``clk_reg``)
and 2,953 or 2,954 flops (chains 1 to 7), 20,760 in all, and a random
pattern of each chain's length plus 64 bits came out of every ``scan_out``
unchanged after exactly that length, at 50 ns in shift mode. A copy of the
netlist with one scan input tied low failed both the trace and the flush.

Reset: ``pix_ready``, ``res_valid`` and ``reg_ack`` were known in every core
cycle from reset to 300 cycles after its release, on the RTL and on the
netlist, and ``scan_out`` was known in shift mode after a flush. A netlist
copy with the reset taken off the ``reg_ack`` flop failed.

Worst setup slack by stage at the slow corner, from the final database with
its extracted parasitics (excerpt of ``stage_slack.txt``)::

    group            endpoints   slack_ns  failing
    u_synth st01           918      0.345        0
    u_synth st02          1218      0.296        0
    u_synth st03           582      1.441        0
    u_synth st04          6528      0.435        0
    u_synth fe04           187      0.529        0
    u_demod               1007      0.329        0
    u_nmb                 7964      0.456        0
    u_solver             11232      0.167        0
    u_stokes_bank1         204      1.064        0

156 endpoints without constraints in the functional reading are left out of
the table; the sign-off run judges them.
