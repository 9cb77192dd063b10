# Save the stage as a database and a DEF

write_db $::env(OUT_DB).odb
write_def $::env(OUT_DB).def
