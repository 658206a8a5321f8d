049 Release candidate, third run
================================

The third release candidate was one ``make signoff SIGNOFF_RECORD=--record``
from a clean clone of commit 0cf47e7, whose top ECO puts a diode beside
every gate of a net still over the antenna ratio in its fourth round. It
was stopped in its third group.

The engine's stages took 2,117 s and its sign-off run passed (``SIGNOFF
PASS azp_engine: 29 passed``, 785 s). Its final DEF, netlist, LEF and
Liberty views were byte for byte those of run 048, and KLayout's layout
comparison found its GDS equal in content to run 048's; only the dates in
the GDS and SPEF headers differ. The top's build took 1,809 s, and its
fourth ECO round left no net over the antenna ratio::

    before ECO:  slow setup   0.080  slow hold   0.126  fast setup   2.212  fast hold   0.030  ... antenna nets 1
    after ECO:   slow setup   0.080  slow hold   0.126  fast setup   2.212  fast hold   0.032  ... antenna nets 0

Every step of the third group that reads the top's final netlist then
failed at once, on the same line::

    %Error: .../azp_top/6_final.v:10205:19: syntax error, unexpected INTEGER NUMBER, expecting '('
    SCAN CHAINS FAIL netlist syntax: expected "(", found "_6_eco_diode_1"

The round named its diodes after the round (``5_6_eco_diode_1``), and a
name that starts with a digit is no Verilog identifier. OpenROAD wrote it
unescaped, so Verilator, Yosys, OpenSTA and the scan script all refused
the netlist: BIST, the BIST guard, the four-state run, the scan run of the
top, the power-intent check and the netlist read-back of the hand-off. The
scan run of the engine and the floorplan check, which do not read the
top's netlist, passed. The top's sign-off run and the strict antenna deck
were stopped, and no figure of them is counted.

The diodes are now named ``eco_diode_5_6_eco_N`` (commit cd599a6), and the
run was started again from a clean clone as run 050.
