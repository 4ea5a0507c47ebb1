read_db $::env(OWN_DB)
file mkdir [file dirname $::env(OWN_DEF)]
write_def $::env(OWN_DEF)
