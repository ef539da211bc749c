# Intended netlist (gold) against the ECO'd one (gate), cells by their Liberty functions
script cells.ys
flatten gold gate

# The memories and the clock gates have no model that Yosys reads from
# Liberty. Their inputs become outputs that are compared, and their outputs
# inputs that both netlists share.
select -set opaque t:fakeram_256x128 t:fakeregfile_128x64 t:fakeram_256x64 t:ICGx*
expose @opaque %ci1 w:* %i
delete @opaque
setundef -undriven -expose gold gate
opt_clean -purge gold gate

# Match by name, merge what is built alike, then prove the rest
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple
equiv_induct
equiv_status -assert
