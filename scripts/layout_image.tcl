# writes IMAGE_FILE from IMAGE_DB, run as: QT_QPA_PLATFORM=offscreen openroad -no_splash scripts/layout_image.tcl
read_db $::env(IMAGE_DB)
gui::show "source [file dirname [info script]]/layout_view.tcl" false
exit
