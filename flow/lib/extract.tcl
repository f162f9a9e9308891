source flow/lib/settings.tcl
source flow/lib/open.tcl
set block $::env(BLOCK)
source flow/$block/setup.tcl

# a database written after extraction in the same session failed sign-off's routing rules and
# lost wires from its GDS, so extraction runs in a session that writes only the SPEF
read_db build/$block/$::env(STAGE).odb
extract $::env(SPEF)
