# Bad input for make model-selftest: while another core has the kept slot of
# the port, a request needs only one free entry instead of two, so the checker
# must find a held request retried for space after an entry was kept for it.
s/^      room := Available(p) >= 2;$/      room := Available(p) >= 1;/
