# Turn the first two-input AND of the netlist into an OR
0,/ AND2x2_ASAP7_75t_\([LRS]*\) /s// OR2x2_ASAP7_75t_\1 /
