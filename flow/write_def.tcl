# DEF FOR PICTURES
# The viewers read DEF only, so the stage's database is written out as one.
read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)
