ES_DEPTH = 12
ES_BITS = ES_DEPTH * 16
ES_HALF = ES_BITS // 2
FILL_W = ES_BITS.bit_length()

AVG_SHIFT = 4
SD_BITS = 12
SD_INIT = 2048

EV_WRITE = 0
EV_READ = 1
EV_CLEAR = 2

JUST_NOM = 0b00
JUST_POS = 0b01
JUST_NEG = 0b11

CHANNELS = 84
CHANNELS_PER_PORT = 28
SLOTS_PER_FRAME = 2430


def port_of(chan):
    return chan // CHANNELS_PER_PORT


def store_of(chan):
    """Store 2n holds DS1s 1 and 2 of port n, store 2n+1 DS1s 3 and 4."""
    return 2 * port_of(chan) + (chan % 4) // 2


def store_channel_of(chan):
    ds2 = (chan % CHANNELS_PER_PORT) // 4
    return ds2 * 2 + (chan % 2)


def channel_of(store, store_chan):
    return (store // 2) * 28 + (store_chan // 2) * 4 + (store % 2) * 2 + (store_chan % 2)
