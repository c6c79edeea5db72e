inverter input pin from a slow ramp
.control
pre_osdi @OSDI@
.endc
.include @MODELS@
.include @CELL_NETLIST@

xcell 0 vdd a y @CELL@
vdd vdd 0 dc @SUPPLY@
va a 0 dc 0 pwl(0 0 1n 0 11n @SUPPLY@ 16n @SUPPLY@ 26n 0 30n 0)
.temp @TEMPERATURE@

.control
op
let leakage = -i(vdd)
echo RESULT leakage_input_low_a $&leakage

* Each ramp takes 10 ns, far slower than the cell, so the charge over a whole transition gives
* the pin capacitance with its Miller part, as the cell's Liberty view counts it.
tran 1p 30n
meas tran charge_rise integ i(va) from=0.5n to=13.5n
meas tran charge_fall integ i(va) from=13.5n to=28n
let rise = -charge_rise / @SUPPLY@
let fall = charge_fall / @SUPPLY@
echo RESULT capacitance_rise_f $&rise
echo RESULT capacitance_fall_f $&fall

alter va dc=@SUPPLY@
op
let leakage = -i(vdd)
echo RESULT leakage_input_high_a $&leakage
echo RESULT done
.endc
.end
