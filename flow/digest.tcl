# a DEF of the database, whose digest the caller takes
read_db $::env(DIGEST_ODB)
write_def $::env(DIGEST_DEF)
