# terms of release 2.0's netlist that the change joins, each in the polarity that the gates take

SAMPLES = {
    "u_core_regs.address": (10, [0, 1, 2, 3, 4, 5, 6, 7, 8, 0x40]),
    "u_in_stream.pages_in_flight": (8, [0]),
}


def terms(reg, ones):
    def low(value):
        return ones ^ value

    address = [reg(f"u_core_regs.address[{bit}]") for bit in range(10)]

    def decode(code, bits=range(10)):
        result = ones
        for bit in bits:
            result &= address[bit] if (code >> bit) & 1 else low(address[bit])
        return result

    # read data of bits 0 and 2, before the response register's select
    def read_data(bit, own):
        result = own
        sources = ("events", "irq_enable", "pages_done", "pages_dropped", "values_sent", "values_filtered")
        for code, name in enumerate(sources, start=3):
            result |= decode(code) & reg(f"u_core_regs.{name}[{bit}]")
        return result

    bitmap_ready = reg("u_core_regs.cfg_bitmap_ready")
    read_data_0 = read_data(0, decode(1) & reg("u_core_regs.cfg_enable") | decode(2) & reg("u_in_stream.dict_valid"))
    read_data_2 = read_data(2, decode(1) & bitmap_ready)

    # the head of the input buffer and the input stage's discard
    port_read = reg("u_in_stream.port_read")
    user = []
    for bit in range(2):
        first = reg(f"u_in_stream.port_buffer[0][{bit}]")
        second = reg(f"u_in_stream.port_buffer[1][{bit}]")
        user.append(port_read & second | low(port_read) & first)
    head_valid = reg("u_in_stream.port_count[0]") | reg("u_in_stream.port_count[1]")
    write_ctrl = reg("u_core_regs.execute") & reg("u_core_regs.write") & decode(1)
    discarding = reg("u_in_stream.resync") | write_ctrl & reg("u_core_regs.write_data[1]")

    return {
        "read_data_0": read_data_0,
        "read_data_2": read_data_2,
        "address_high_zero": decode(0, range(2, 10)),
        # the netlist decodes bits 1:0 together with bits 9:8
        "address_low_zero": decode(0, (0, 1, 8, 9)),
        "address_status": decode(2),
        # a valid head at a section start without a discard, kind bit 1 low
        "head_start_user_low_1": head_valid & low(discarding) & reg("u_in_stream.at_start") & low(user[1]),
        "head_user_low_0": low(user[0]),
        "bitmap_ready_low": low(bitmap_ready),
    }
