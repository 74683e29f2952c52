# core clock of the 160 MHz grade, in func and mbist, and the bound on every crossing and reset wire
set core_period 6.25
