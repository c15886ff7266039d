set ::so::sources [list [list "M9" [list "82800" "30230" "84400" "31830"]] [list "M9" [list "164400" "70230" "166000" "71830"]]]
