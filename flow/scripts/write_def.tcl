# DEF of a saved database, for openroad and the sign-off command

read_db $::env(DEF_DATABASE)
write_def $::env(DEF_FILE)
