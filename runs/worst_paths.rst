Worst paths of the signed-off runs
==================================

``make worst-paths`` lists the five worst setup paths at SS in functional
mode and the five worst hold paths at FF in both modes, from the path reports
of the last whole sign-off runs. The lists of signoff-6 (A0) and
signoff-b0-3 (B0) are committed as ``worst_paths_a0.txt`` and
``worst_paths_b0.txt``. The netlist is flat, so the gates between two
registers carry no unit name; a path's units are those of its start, its end
and the named registers or macros on it. No path among them passes an SRAM.

Setup at SS
-----------

The worst path of A0 starts at the ``result_ready`` port, which the
constraints give 490 ps of the 976.6 ps period outside the block, and runs
through 12 gates into the resolver's state register (+86.9 ps). The next
four are the twiddle generator's square and cube partial products and the
butterfly's first multiplier stage, with 20 to 24 gates each (+88.9 to
+92.5 ps). The block is thus limited by two things in equal measure: the
stream handshake's port budget, and the depth of the 17-bit multipliers.
Next, the ready input would be registered at the east pins, which is an RTL
change of the stream interface and needs a reason under the RTL freeze; and
the multipliers would take more SLVT cells, since the cube path above still
has 20 LVT and 5 RVT cells among 34 (clock cells included) and SLVT is at
6.3% of the cells against a limit of 35%.

B0 has the same worst path (+86.3 ps). Its second is the new read path of
STATUS[3], from the register port's held address through two spare gates of
group 30 to the control registers' read data (+87.3 ps, 13 gates).

Hold at FF
----------

In functional mode the worst hold paths run from ``reg_wdata`` to the
register port's held data (+10.2 ps). The input's minimum delay is 0 and the
clk_reg tree delivers 60 ps of insertion at FF, so each of these paths holds
the hold buffers that the flow put in with a 10 ps margin, and sign-off reads
them as built. In shift mode the worst are short paths between units, such
as ``u_replica_gen`` to ``u_bank_crossbar`` with two gates (+7.9 ps). The
hold ECO repairs every endpoint that its own timing reads under 10 ps, and
sign-off's extraction reads them about 2 ps worse. A margin of 12 ps in the
ECO's shift pass would lift them to the functional figure.
