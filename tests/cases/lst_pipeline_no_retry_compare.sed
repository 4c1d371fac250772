# Deliberate bad input for make model-selftest: L0 no longer compares a new
# request's line with the retry queue, so the checker must find a request that
# overtakes an older one to its line.
/nextOne.orderHit := orderLine\[request\[r\].line\]$/,/endexists;/c\
          nextOne.orderHit := orderLine[request[r].line];
