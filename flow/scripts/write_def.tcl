# DEF of a database

read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)
