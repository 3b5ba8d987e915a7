&r miter.aig
&ps
&fraig
&ps
&w swept.aig
