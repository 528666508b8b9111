read_db $::env(CHECK_DB)
write_def $::env(CHECK_DEF)
