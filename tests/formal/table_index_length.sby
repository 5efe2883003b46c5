[tasks]
equal
broken

[options]
mode prove
timeout 600
equal: expect pass
broken: expect fail

[engines]
abc scorr -F 20; pdr

[script]
read_slang --top table_index --ignore-assertions table_index.v
hierarchy -top table_index
proc
opt_dff -nodffe -nosdff
rename table_index original
copy original mutant
cd mutant

# survivor 17, length loses its reset
equal: select -assert-count 1 w:length %ci1 t:$adff %i
equal: connect -port $driver$length ARST 1'1

# have_previous is read before a step loads it
broken: select -assert-count 1 w:have_previous %ci1 t:$adff %i
broken: connect -port $driver$have_previous ARST 1'1

equal: opt_dff -nodffe -nosdff w:length %ci1 t:$adff %i
broken: opt_dff -nodffe -nosdff w:have_previous %ci1 t:$adff %i
equal: select -assert-count 1 w:length %ci1 t:$dff %i
broken: select -assert-count 1 w:have_previous %ci1 t:$dff %i
cd ..

miter -equiv -flatten original mutant miter
write_rtlil miter.il
exec -expect-return 0 -- python3 miter_model.py power-up miter.il start.il --module miter
design -reset
read_rtlil start.il
hierarchy -top miter

[files]
../../rtl/table_index.v
miter_model.py
