decoupling cell between the rails
.control
pre_osdi @OSDI@
.endc
.include @MODELS@
.include @CELL_NETLIST@

xcell 0 vdd @CELL@
vdd vdd 0 dc @SUPPLY@ ac 1
.temp @TEMPERATURE@
@NODESET@

* The transistors' currents carry up to a few picoamperes of rounding noise, against which the
* default abstol of 1 pA never settles (DECAPx2 at SS). The leakage is summed from the gate
* currents, since the supply's own current is no finer than that noise.
.options abstol=1e-10

.control
op
@STATE_CHECKS@

* One volt of AC on the supply, so the capacitance is the imaginary current over omega.
ac dec 1 1e6 1e9
let capacitance = -imag(i(vdd)) / (2 * pi * frequency)
let low = capacitance[0]
let high = capacitance[3]
echo RESULT capacitance_1mhz_f $&low
echo RESULT capacitance_1ghz_f $&high
echo RESULT done
.endc
.end
