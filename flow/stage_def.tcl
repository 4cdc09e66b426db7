# A stage's database as DEF, for the checks and pictures that read DEF.
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
