# DEF FOR PICTURES
# Write the database as DEF, because the viewers read DEF only.
read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)
