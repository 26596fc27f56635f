# Database reader for the project's scripts

import odb


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None:
        raise SystemExit(f"{path} holds no design")
    return database, chip.getBlock()
