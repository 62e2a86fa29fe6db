# Stage database and DEF

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
