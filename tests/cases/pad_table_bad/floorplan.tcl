set pad_sides {
    IO_WEST {
        data
    }
}
