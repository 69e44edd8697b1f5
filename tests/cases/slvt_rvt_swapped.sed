# Deliberate fault for make check-negative-netlist: every RVT cell becomes its SLVT twin.
s/^\( *[A-Za-z0-9]*_ASAP7_75t_\)R /\1SL /
