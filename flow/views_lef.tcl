set build $::env(TPF_BUILD)
set_thread_count $::env(TPF_THREADS)

read_db $build/final.odb
write_abstract_lef -bloat_occupied_layers $build/views/tpf.lef

# The block may be mirrored but never rotated, because its pins and straps
# follow the preferred direction of their layers. The abstract writer states
# no symmetry, so it is added after the class.
set path $build/views/tpf.lef
set text [read [open $path]]
if {![regsub {(\n\s*CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
  error "$path has no CLASS BLOCK line"
}
set file [open $path w]
puts -nonewline $file $text
close $file
