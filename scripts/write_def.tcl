# DEF of a database, for the layout picture

read_db $::env(DATABASE)
write_def $::env(DEF)
puts "write_def: wrote $::env(DEF)"
