0,/ lea_tile + \(FIXED\|FIRM\|PLACED\) ( [0-9]* [0-9]* ) FS ;/s/\( lea_tile + [A-Z]* ( [0-9]* [0-9]* )\) FS ;/\1 N ;/
