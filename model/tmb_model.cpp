#include "tmb_model.h"

#include <algorithm>
#include <cstdlib>

namespace tmb {

namespace {

constexpr uint16_t odd_check_mask = 0xAA8;    // bits 11, 9, 7, 5, 3
constexpr uint16_t even_check_mask = 0x554;   // bits 10, 8, 6, 4, 2
constexpr int physical_pads = 192;

unsigned parity(unsigned value)
{
    value ^= value >> 16;
    value ^= value >> 8;
    value ^= value >> 4;
    value ^= value >> 2;
    value ^= value >> 1;
    return value & 1;
}

}  // namespace

// LANE WORD

uint16_t encode_lane_word(unsigned bx2, unsigned triad6)
{
    unsigned word = (2u << 10) | ((bx2 & 3) << 8) | ((triad6 & 0x3F) << 2);
    word |= parity(word & odd_check_mask) << 1;
    word |= parity(word & even_check_mask);
    return static_cast<uint16_t>(word);
}

bool check_lane_word(uint16_t word, unsigned expected_bx2)
{
    if (word > 0xFFF || (word >> 10) != 2)
        return false;
    if (((word >> 8) & 3) != (expected_bx2 & 3))
        return false;
    return ((word >> 1) & 1) == parity(word & odd_check_mask) && (word & 1) == parity(word & even_check_mask);
}

// TRIAD DECODER

void TriadDecoder::reset()
{
    for (auto& lane : streams_)
        for (auto& stream : lane)
            stream = {State::guard, 0};
}

CathodeHits TriadDecoder::step(const std::array<uint16_t, lane_count>& lane_words, uint32_t lane_used)
{
    CathodeHits hits{};
    for (int lane = 0; lane < lane_count; ++lane) {
        bool used = (lane_used >> lane) & 1;
        for (int layer = 0; layer < cathode_layers; ++layer) {
            Stream& stream = streams_[lane][layer];

            // An unused word also restarts the count of zeros, so the two zeros
            // that arm a stream always come from consecutive used words.
            if (!used) {
                stream.state = State::guard;
                continue;
            }

            unsigned bit = (lane_words[lane] >> (2 + layer)) & 1;
            switch (stream.state) {
            case State::guard:
                stream.state = bit ? State::guard : State::guard_one_zero;
                break;
            case State::guard_one_zero:
                stream.state = bit ? State::guard : State::armed;
                break;
            case State::armed:
                if (bit)
                    stream.state = State::start_seen;
                break;
            case State::start_seen:
                stream.strip = static_cast<uint8_t>(bit);
                stream.state = State::strip_seen;
                break;
            case State::strip_seen:
                hits[layer].set(4 * lane + 2 * stream.strip + bit);
                stream.state = State::armed;
                break;
            }
        }
    }
    return hits;
}

// STRETCHER

void Stretcher::reset()
{
    for (auto& layer : count_)
        layer.fill(0);
}

CathodeHits Stretcher::step(const CathodeHits& decoded, unsigned stretch)
{
    CathodeHits held{};
    for (int layer = 0; layer < cathode_layers; ++layer) {
        for (int h = 0; h < half_strips; ++h) {
            uint8_t& count = count_[layer][h];
            if (decoded[layer][h])
                count = static_cast<uint8_t>(stretch & 7);
            else if (count > 0)
                --count;
            held[layer][h] = count > 0;
        }
    }
    return held;
}

// GEM

GemCluster decode_gem_slot(uint16_t slot)
{
    return {static_cast<unsigned>((slot >> 11) & 7), static_cast<unsigned>((slot >> 3) & 0xFF),
            static_cast<unsigned>(slot & 7)};
}

uint16_t encode_gem_cluster(unsigned partition, unsigned pad, unsigned size)
{
    return static_cast<uint16_t>(((partition & 7) << 11) | ((pad & 0xFF) << 3) | (size & 7));
}

uint16_t encode_gem_empty(unsigned bx6)
{
    unsigned complement = ~bx6 & 0x3F;
    return encode_gem_cluster(complement >> 3, 0xC0 | (bx6 & 0x3F), complement & 7);
}

bool gem_slot_is_empty(uint16_t slot)
{
    return decode_gem_slot(slot).pad >= physical_pads;
}

GemSlotStatus gem_slot_status(uint16_t slot, unsigned expected_bx6)
{
    GemCluster field = decode_gem_slot(slot);
    if (field.pad < physical_pads)
        return GemSlotStatus::cluster;

    unsigned bx6 = field.pad & 0x3F;
    unsigned complement = (field.partition << 3) | field.size;
    if (complement != (~bx6 & 0x3F))
        return GemSlotStatus::empty_bad_check;
    if (bx6 != (expected_bx6 & 0x3F))
        return GemSlotStatus::empty_wrong_crossing;
    return GemSlotStatus::empty_good;
}

void GemMap::load_default()
{
    for (auto& slot : table_)
        std::copy(std::begin(gem_map_default), std::end(gem_map_default), slot.begin());
}

void GemMap::set_entry(int slot, unsigned address, uint8_t value)
{
    table_[slot][address & 0x7FF] = value;
}

HitRow GemMap::cluster_mask(int slot, uint16_t cluster) const
{
    HitRow mask;
    GemCluster field = decode_gem_slot(cluster);
    if (field.pad >= physical_pads)
        return mask;

    unsigned last_pad = std::min<unsigned>(field.pad + field.size, physical_pads - 1);
    uint8_t first = entry(slot, (field.partition << 8) | field.pad);
    uint8_t last = entry(slot, (field.partition << 8) | last_pad);
    if (!(first & 0x80) || !(last & 0x80))
        return mask;

    int low = std::min(first & 0x7F, last & 0x7F);
    int high = std::max(first & 0x7F, last & 0x7F);
    for (int h = low; h <= high; ++h)
        mask.set(h);
    return mask;
}

std::array<HitRow, 2> gem_layers(const std::array<uint16_t, gem_slot_count>& slots, bool gem_used,
                                 const GemMap& map)
{
    std::array<HitRow, 2> layers{};
    if (!gem_used)
        return layers;
    for (int slot = 0; slot < gem_slot_count; ++slot)
        layers[slot / 4] |= map.cluster_mask(slot, slots[slot]);
    return layers;
}

// IMAGE

std::array<uint32_t, 32> Image::to_bus() const
{
    std::array<uint32_t, 32> bus{};
    for (int l = 0; l < image_layers; ++l)
        for (int h = 0; h < half_strips; ++h)
            if (layer[l][h])
                bus[(128 * l + h) / 32] |= 1u << ((128 * l + h) % 32);
    return bus;
}

Image Image::from_bus(const std::array<uint32_t, 32>& bus)
{
    Image image;
    for (int bit = 0; bit < 1024; ++bit)
        if ((bus[bit / 32] >> (bit % 32)) & 1)
            image.layer[bit / 128].set(bit % 128);
    return image;
}

Image compose_image(const CathodeHits& cathode, const std::array<HitRow, 2>& gem)
{
    Image image;
    for (int l = 0; l < cathode_layers; ++l)
        image.layer[l] = cathode[l];
    image.layer[6] = gem[0];
    image.layer[7] = gem[1];
    return image;
}

// SCORING

bool window_hit(const Image& image, int key, int template_index, int layer)
{
    int centre = key + template_centres[template_index][layer];
    for (int h = centre - window_half_width[layer]; h <= centre + window_half_width[layer]; ++h)
        if (image.hit(layer, h))
            return true;
    return false;
}

KeyScores score_keys(const Image& image, uint32_t weights)
{
    // Rank contribution of each layer at each window position, padded so no
    // index leaves the array. The weight sum stays below 128, so the count
    // and the weight sum add up directly into the rank.
    constexpr int margin = template_reach + 2;
    constexpr int span = half_strips + 2 * margin;
    static_assert(template_reach <= 16, "template reach over the specification's limit");

    std::array<std::array<uint16_t, span>, image_layers> contribution{};
    for (int l = 0; l < image_layers; ++l) {
        int width = window_half_width[l];
        uint16_t value = static_cast<uint16_t>(128 + ((weights >> (4 * l)) & 0xF));
        for (int h = 0; h < half_strips; ++h) {
            if (!image.layer[l][h])
                continue;
            for (int position = h - width; position <= h + width; ++position)
                contribution[l][position + margin] = value;
        }
    }

    std::array<uint16_t, half_strips> best_rank{};
    std::array<uint8_t, half_strips> best_template{};
    for (int t = 0; t < template_count; ++t) {
        std::array<uint16_t, half_strips> rank{};
        for (int l = 0; l < image_layers; ++l) {
            const uint16_t* row = contribution[l].data() + margin + template_centres[t][l];
            for (int key = 0; key < half_strips; ++key)
                rank[key] = static_cast<uint16_t>(rank[key] + row[key]);
        }
        for (int key = 0; key < half_strips; ++key) {
            if (t == 0 || rank[key] > best_rank[key]) {
                best_rank[key] = rank[key];
                best_template[key] = static_cast<uint8_t>(t);
            }
        }
    }

    KeyScores scores{};
    for (int key = 0; key < half_strips; ++key)
        scores[key] = {best_rank[key], static_cast<uint8_t>(best_rank[key] >> 7),
                       static_cast<uint8_t>(best_rank[key] & 0x7F), best_template[key]};
    return scores;
}

std::array<bool, half_strips> ghost_cancel(const KeyScores& scores)
{
    std::array<bool, half_strips> cancelled{};
    for (int key = 0; key < half_strips; ++key) {
        unsigned rank = scores[key].rank;
        bool out = false;
        for (int step = 1; step <= ghost_reach; ++step) {
            if (key - step >= 0 && scores[key - step].rank >= rank)
                out = true;
            if (key + step < half_strips && scores[key + step].rank > rank)
                out = true;
        }
        cancelled[key] = out;
    }
    return cancelled;
}

// SELECTION

void Selector::reset()
{
    crossing_ = 0;
    dead_through_.fill(-1);
    previous_.clear();
    counters_ = {};
    for (auto& slice : slice_winners_)
        slice = {Winner{}, Winner{}};
    cancelled_.fill(false);
}

std::array<Winner, 2> Selector::step(const KeyScores& scores, unsigned threshold, unsigned stretch)
{
    cancelled_ = ghost_cancel(scores);

    auto better = [&](int a, int b) {
        return scores[a].rank != scores[b].rank ? scores[a].rank > scores[b].rank : a < b;
    };
    auto near_previous = [&](int key) {
        for (const Sent& sent : previous_)
            if (std::abs(key - sent.key) <= ghost_reach && sent.stretch >= 1)
                return true;
        return false;
    };
    auto winner = [&](int key) {
        return Winner{true, key, scores[key].template_index, scores[key].rank, scores[key].count};
    };

    // Step 1, per slice
    std::array<std::vector<int>, slice_count> ordered;
    std::vector<int> all_candidates;
    for (int s = 0; s < slice_count; ++s) {
        for (int key = slice_first_key[s]; key < slice_first_key[s + 1]; ++key)
            if (!cancelled_[key] && scores[key].count >= threshold && !dead_before_merge(key))
                ordered[s].push_back(key);
        std::sort(ordered[s].begin(), ordered[s].end(), better);
        slice_winners_[s] = {Winner{}, Winner{}};
        for (size_t i = 0; i < 2 && i < ordered[s].size(); ++i)
            slice_winners_[s][i] = winner(ordered[s][i]);
        all_candidates.insert(all_candidates.end(), ordered[s].begin(), ordered[s].end());
    }

    // Step 2, merge
    std::vector<int> merged;
    for (int s = 0; s < slice_count; ++s) {
        int removed = 0;
        for (size_t i = 0; i < 2 && i < ordered[s].size(); ++i) {
            if (near_previous(ordered[s][i]))
                ++removed;
            else
                merged.push_back(ordered[s][i]);
        }
        counters_.merge_removals += removed;
        if (removed > 0 && ordered[s].size() > 2 && !near_previous(ordered[s][2]))
            ++counters_.third_key_cases;
    }
    std::sort(merged.begin(), merged.end(), better);

    std::array<Winner, 2> sent{};
    for (size_t i = 0; i < 2 && i < merged.size(); ++i)
        sent[i] = winner(merged[i]);

    // Single-step reference for the loss counter
    std::vector<int> ideal;
    for (int key : all_candidates)
        if (!near_previous(key))
            ideal.push_back(key);
    std::sort(ideal.begin(), ideal.end(), better);
    for (size_t i = 0; i < 2 && i < ideal.size(); ++i)
        if (!(sent[0].found && sent[0].key == ideal[i]) && !(sent[1].found && sent[1].key == ideal[i]))
            ++counters_.sends_lost;

    // Dead time bookkeeping
    for (const Sent& previous : previous_) {
        for (int key = previous.key - ghost_reach; key <= previous.key + ghost_reach; ++key)
            if (key >= 0 && key < half_strips)
                dead_through_[key] = std::max<int64_t>(dead_through_[key], crossing_ - 1 + previous.stretch);
    }
    previous_.clear();
    for (const Winner& w : sent)
        if (w.found)
            previous_.push_back({w.key, stretch & 7});
    ++crossing_;
    return sent;
}

// LOOKUP AND PRIMITIVE

unsigned lookup_address(const Image& image, int key, int template_index)
{
    static const int coded_layers[5] = {0, 1, 3, 4, 5};
    unsigned address = image.hit(key_layer, key) ? 1 : 0;
    for (int i = 0; i < 5; ++i) {
        int layer = coded_layers[i];
        int centre = key + template_centres[template_index][layer];
        unsigned code = 0;
        for (int offset = -1; offset <= 1 && code == 0; ++offset)
            if (image.hit(layer, centre + offset))
                code = static_cast<unsigned>(offset + 2);
        address |= code << (1 + 2 * i);
    }
    return address;
}

void LookupTables::load_default()
{
    for (int t = 0; t < template_count; ++t)
        std::copy(std::begin(lut_default[t]), std::end(lut_default[t]), table_[t].begin());
}

void LookupTables::set_entry(int template_index, unsigned address, uint32_t value)
{
    table_[template_index][address & 0x7FF] = value & 0x3FFFF;
}

uint32_t primitive_check_bits(uint32_t word)
{
    uint32_t check = 0;
    for (int group = 1; group < 8; ++group)
        check ^= (word >> (4 * group)) & 0xF;
    return check;
}

uint32_t make_primitive(const Winner& winner, const Image& image, const LookupTables& tables)
{
    if (!winner.found)
        return 0;

    uint32_t entry = tables.entry(winner.template_index, lookup_address(image, winner.key, winner.template_index));
    bool gem_match = window_hit(image, winner.key, winner.template_index, 6) ||
                     window_hit(image, winner.key, winner.template_index, 7);

    uint32_t word = (1u << 31) | ((winner.count & 0xFu) << 27) | ((winner.template_index & 0x1Fu) << 22) |
                    ((winner.key & 0x7Fu) << 15) | ((entry & 0xFu) << 11) | (((entry >> 4) & 0x3Fu) << 5) |
                    ((gem_match ? 1u : 0u) << 4);
    return word | primitive_check_bits(word);
}

bool check_primitive(uint32_t word)
{
    if (!(word >> 31))
        return word == 0;
    return (word & 0xF) == primitive_check_bits(word);
}

std::array<uint16_t, 2> primitive_halves(uint32_t word)
{
    return {static_cast<uint16_t>(word >> 16), static_cast<uint16_t>(word & 0xFFFF)};
}

uint32_t primitive_from_halves(uint16_t first, uint16_t second)
{
    return (static_cast<uint32_t>(first) << 16) | second;
}

PrimitiveFields unpack_primitive(uint32_t word)
{
    auto sign_extend = [](uint32_t value, int bits) {
        int v = static_cast<int>(value & ((1u << bits) - 1));
        return v >= (1 << (bits - 1)) ? v - (1 << bits) : v;
    };
    return {static_cast<bool>(word >> 31),
            (word >> 27) & 0xF,
            (word >> 22) & 0x1F,
            (word >> 15) & 0x7F,
            sign_extend(word >> 11, 4),
            sign_extend(word >> 5, 6),
            static_cast<bool>((word >> 4) & 1),
            word & 0xF};
}

// WHOLE TRIGGER PATH

void TriggerModel::reset()
{
    weights_ = 0x11111111;
    threshold_ = 5;
    stretch_ = 3;
    decoder_.reset();
    stretcher_.reset();
    selector_.reset();
}

CrossingOutput TriggerModel::step(const CrossingInput& input)
{
    CrossingOutput output;
    CathodeHits decoded = decoder_.step(input.lane_words, input.lane_used);
    CathodeHits held = stretcher_.step(decoded, stretch_);
    output.image = compose_image(held, gem_layers(input.gem_slots, input.gem_used, gem_map_));
    output.scores = score_keys(output.image, weights_);
    output.winners = selector_.step(output.scores, threshold_, stretch_);
    for (int p = 0; p < 2; ++p)
        output.primitive[p] = make_primitive(output.winners[p], output.image, tables_);
    return output;
}

void TriggerModel::skip(const CrossingInput& input)
{
    CathodeHits decoded = decoder_.step(input.lane_words, input.lane_used);
    stretcher_.step(decoded, stretch_);
}

}  // namespace tmb
