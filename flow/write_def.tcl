read_db $::env(SESSION_DB)
write_def $::env(DEF_FILE)
