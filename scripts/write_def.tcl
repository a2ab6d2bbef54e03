# Writes a database as DEF, for a checksum that leaves the header out
read_db $::env(DB)
write_def $::env(DEF)
